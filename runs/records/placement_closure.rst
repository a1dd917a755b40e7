Placement closure at 833 ps
===========================

Both levels were placed at full size with scan flops, the clock gates, 5% OCV
and 25 ps setup uncertainty at SS, with ideal clocks. The target was setup WNS
no worse than -42 ps (5% of the period) in both modes with the committed
constraints.

Top: the divider's clock (T1 to T5)
-----------------------------------

The first top run with the committed constraints stopped in the SDC::

  Error: hpp_top.func.sdc, 15 clk_cfg: expected one bypass mux output after
  the toggle register of u_clk_div, found 0

The constraint searched for the bypass mux behind the divider's toggle flop,
and repair had put a buffer there. We ended the divider in a named kit buffer
(``u_clk_div.u_clk_out``), defined ``clk_cfg`` on its output pin by name, and
kept the buffer through synthesis, buffer removal and repair.

Run T2 then missed by 88 ps in func. The worst paths were the partitions' scan
chain ends crossing the die to ``scan_out`` on the west edge, which only shift
mode uses, and the tracker's lowest-entry search (``u_topk.entry_count`` to
``u_topk.minimum``, -51.9 ps). In shift a hold miss of -2354 ps came from a
clock-gating check that the timer inferred on the divider's bypass mux, where
synthesis had merged the clock and the toggle into one OA222 cell. We gave
func mode setup false paths from ``scan_in`` and to ``scan_out`` (hold stays,
shift times them), disabled the inferred gating check on that one cell, and
rewrote the tracker's search as one level of all-pairs compares. The old and
new tracker were proved equal.

Run T4 tried a placement region per bank beside the pin edge of its register
files, to turn the bank logic towards the pins. It stretched the chain,
ingress and tracker wires across the spine and lost 288 ps, so the regions were
dropped. T5 is T3 again and repeats exactly.

========= ========= ========== ========= ======= ==========================================================
run       func WNS  shift WNS  shift hold cells  worst func path
========= ========= ========== ========= ======= ==========================================================
T2        -88.3 ps  +1530.2 ps -2354 ps  93,471  ``u_part7`` to ``scan_out[14]``
T4        -288.1 ps n/a        n/a       103,630 ``u_topk.minimum[2]`` to ``g_chain[2].u_stage.stage_key``
T5        +24.4 ps  +1617.4 ps -5.5 ps   97,585  bank 7 register file to ``b2_count[10]`` (macro read, shift, compare)
========= ========= ========== ========= ======= ==========================================================

Partition (P1, P2)
------------------

After the queue handshake change the partition was placed again at +1.0 ps in
func (36,744 cells, 59.7% utilization). The worst path is the one-cycle cache
update from a lane key (``g_hash[1].u_hash.key[25]``) to an entry count.

Left open
---------

- Hold at placement (-5.5 and -6.3 ps) is the retire inputs with a -min of 0
  against ideal clocks; hold repair runs after the clock tree.
- The floorplan check finds the partition at 59.7% against 61 to 71%, and 10
  of 16 register files at the top with their bank logic on the far side from
  their pins.
- The early sign-off on both DEFs gave SIGNOFF PARTIAL with every check it ran
  passing. At the top the partition's own paths were not judged, because the
  configuration named the partition's views by other file names than the flow
  writes.
