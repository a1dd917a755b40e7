Partition utilization
=====================

The specification asks for 66% utilization of the routed partition cells.
Run P5 routed at 70.6% (5,811.4 um2 of cells in 8,230.1 um2 of rows). The
floorplan check accepted 61 to 71% on the placed layout, so it did not see
this. It now judges the routed layout at 66% plus or minus 1 point and shows
the placed figure beside it. On P5 it fails:

::

   MISS  floorplan/hpp_part/utilization: routed 70.6% (5811.4 of 8230.1 um2), placed 69.3% (target 65 to 67%)

Cause
-----

Two things added up. The outline was sized with a layout growth of 1.11,
measured on run P3 when repair still ran at the default price. With repair
priced at 20% of area for 1% of period (runs P5 and T17), the routed cells
grew to 1.20 times the synthesized area after scan, so the rows were too
small for the cells by about 7%.

Part of that growth bought no slack. Timing-driven placement added 750 um2
(+15.5%) in both runs, and the repair after it grew the area by a further
2.0% in P5 and ended with its worst endpoint 20.6 ps beyond its aim. The
routed P5 holds 3,578 buffers, none of which synthesis left after buffer
removal, and about twice the synthesized inverters and AO22s.

Fix
---

The partition's repairs now give slack beyond their aim back as area
(``set_opt_config -spend_slack 1``, partition only, in ``flow/common.tcl``).
The top keeps its repairs as they were, since its outline is set by its
macros and partitions. The placement repair then shrinks the area by 1.8%
instead of growing it by 2.0%, and ends 12.3 ps beyond its aim.

The growth of run P6 is 1.17 (5,679.7 against 4,835.5 um2), which sizes the
rows at 92.88 um and the die at 95.04 um square (``flow/hpp_part.mk`` gives
the derivation). At the growth of P5 the side would round up to 96.12 um,
whose die of 9,239 um2 is over the outline goal of 9,220 um2.

We first tried the larger outline alone, with the old repair (a trial in a
scratch folder, not a numbered run): it routed at 67.7% (5,838 um2 in
8,627 um2), over the target, with flow setup +10.3 ps after the ECO.

======================================= ============== ==============
figure                                  P5             P6
======================================= ============== ==============
die                                     92.88 um       95.04 um
die area                                8,626.7 um2    9,032.6 um2
rows                                    8,230.1 um2    8,626.7 um2
cell area after placement repair        5,700.0 um2    5,474.5 um2
cell area after the clock tree          5,799.7 um2    5,662.7 um2
routed cell area                        5,811.4 um2    5,679.7 um2
utilization, placed / routed            69.3% / 70.6%  63.5% / 65.8%
instances (taps included)               43,249         42,707
setup, flow extraction after the ECO    +2.78 ps       +6.55 ps
hold, flow extraction after the ECO     +12.06 ps      +12.24 ps
setup, sign-off ``slack`` group         +10.5 ps       +10.2 ps
hold, sign-off ``slack`` group          +12.0 ps       +11.5 ps
======================================= ============== ==============

The flow figures come from the ECO logs and the utilization from
``make check-floorplan-part``. The sign-off figures come from the whole
runs of each layout: P5 at commit e6b9bd1, P6 at commit 790075e, which
ended in SIGNOFF PASS with the die area goal met (runs/signoff/hpp_part.txt). Both layouts build in
about 3 minutes on 8 threads, and each built twice gave the same figures.
