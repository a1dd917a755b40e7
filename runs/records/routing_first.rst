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

The M8 and M9 strap spacing is now 1.2 um, and the top is being routed again
with it. The chain end and the tree's skew over the block (185 ps against 120
ps on the earlier floorplan) are still open.

Not run: a whole sign-off of either level, IR drop, and the top's sign-off
timing.
