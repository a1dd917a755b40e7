Partition ECO and whole sign-off
================================

Run R-P3 left the partition 0.8 ps short of setup at one endpoint, the
one-cycle cache update from a lane key to an entry's start address. We added
an ECO stage on the routed database (``flow/eco.tcl``). It extracts the
layout, repairs setup against that extraction with 12 ps of margin and hold
with 5 ps, and routes again only the nets whose cells changed or moved. On
the partition it resized or added cells on 229 nets and took 13 s.

=========================== ============= ============== ================
figure                      R-P3          P4 (with ECO)  source
=========================== ============= ============== ================
setup, func, SS             -0.789 ps     +1.715 ps      ``signoff --only slack``
hold                        +11.3 ps      +12.1 ps       ``signoff --only slack``
setup, flow extraction      -7.5 ps       -5.35 ps       ECO log
router violations           0             0              route and ECO logs
=========================== ============= ============== ================

The flow's own extraction reads the partition about 7 ps worse than
sign-off's, so the ECO aims past zero.

The first whole sign-off run of the partition (run P4) passed every check but
``gatesim``, which failed all 24 items. The bench, not the design, was at
fault. The process that copies the reset pins to the ports could start
after power-on had lowered them, so from a random start some domains were
never reset, and the first edge of a reset from a random start can pulse
``rt_drop``. The RTL failed 22 of the same 48 runs from the same starts.
With the bench fixed, all 96 netlist runs pass. An earlier whole run was
spoiled because the layout was rebuilt while it ran, and is not counted.
