First routing of both levels
============================

Partition (R-P3)
----------------

The partition of run P3 (92.88 um outline) went through the clock tree,
repair at SS and FF, global and detailed routing, fill, extraction, GDS merge
and its final views with ``make gds-part views-final-part`` in 4 minutes 16
seconds from synthesis. The detailed router ended with no violations and the
antenna check found none. The trees have 107 buffers for 5,474 sinks.

The sign-off groups slack, electrical and routing were run on the routed DEF
(``signoff run signoff/hpp_part.toml --only slack,electrical,routing``)::

  PASS  routing      5 of 5 items passed, 138 s
  PASS  electrical   13 of 13 items passed, 212 s
  FAIL  slack        29 of 30 items passed, 213 s
        fail setup/func/SS: -0.000789 ns (at least 0), g_hash[0].u_hash.key[1]$_DFF_P_/QN
        to u_comb_cache.g_entry[14].start[37]$_DFFE_PP_/D; 1 of 10943 endpoints miss
  figures: setup_slack_ns=-0.000789 hold_slack_ns=0.011326

The miss is the one-cycle cache update, from a lane key to an entry's start
address through the key compare and the allocation decision. It had +4.3 ps at
placement, and routing detours took the rest. The flow's own extracted timing
read -7.5 ps there. It stays listed until an ECO stage resizes the path.

Top (R1)
--------

The top of run F3 went through the trunk and trees, routing, fill and GDS in
14 minutes. Global routing left 3,910 tracks of overflow on 3,850 gcell edges
after repair, within the physical tracks, and the detailed router ended at 33
violations, every one a metal spacing fault on M8 between the power straps of
one pair (1.6 um straps 0.32 um apart, where the grid tool had warned that
long straps need 1.0 um). Setup after routing was +2.5 ps. Hold at FF was -311
ps at one output, ``scan_out[25]``, whose chain ends on an ungated register
about 235 ps earlier than the mean ``clk_prof`` arrival that the port budget
counts from, with -3,601 ps in all.

Top with the strap spacing fixed (R2)
-------------------------------------

We spaced the M8 and M9 straps 1.2 um apart and ran the top again from its
floorplan (14 minutes 42 seconds from floorplan to GDS). The detailed router
now ends with no violations, and global routing left 3,332 tracks of
overflow after repair, within the physical tracks. Setup moved the other way::

  g_bank[7].u_arb.priority_mask[7]$_SDFFE_PP1P_/D   1342.15  1389.10  -46.95 (VIOLATED)
  g_bank[7].u_bank.b0_tag[15]$_DFF_P_/D             1344.47  1385.14  -40.66 (VIOLATED)

This is the grant loop of the easternmost bank: the heads of all eight
ingress buffers travel to bank 7's arbiter in column 3, and its grant pops the
head in the same cycle, so the path crosses up to three columns twice. It is
one of the three paths the specification names as setting the clock. Hold at
FF is still -337 ps at ``scan_out[25]``.

==== ========== ============= =========== ==========
run  setup WNS  setup TNS     hold (FF)   router DRC
==== ========== ============= =========== ==========
R1   +2.5 ps    0             -311 ps     33
R2   -47.0 ps   -2,432 ps     -337 ps     0
==== ========== ============= =========== ==========

Still open: the grant loop at the top after routing (a register stage on the
head broadcast, or arbiters placed by column), the scan chain end, and the
tree's skew over the block (185 ps against 120 ps on the earlier floorplan).

Not run: a whole sign-off of either level, IR drop, and the top's sign-off
timing.
