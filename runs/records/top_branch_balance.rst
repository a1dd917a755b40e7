Top on the new partition: branch balance and clk_cfg
====================================================

Run T19 is the first top on partition P6 (95.04 um square) with the
ingress read defined at every pointer value. It missed setup after the ECO
and missed two clock targets at SS:

::

   worst slack max -3.43
   clk_prof u_gate_topk: insertion 665.7 ps over 650 ps
   clk_prof ungated: insertion 656.2 ps over 650 ps
   clk_cfg block: insertion 458.8 ps over 450 ps

Flat timing read -12.6 ps at SS in the functional mode, 38 endpoints. The
worst path ran from the divider's reset synchronizer, a register on the
ungated trunk whose clock arrived at 698 ps, to the divider's toggle at the
root (35 ps).

Cause
-----

The global-route balance of the clock branches took bank pair 3's branch
for the latest at 713 ps and padded every other branch by 25 to 80 ps. The
routed branch came at 589 ps, so the global-route estimate was 124 ps late
there and 80 ps late on most others. *clk_prof trunk plan*, section Gate
latency, gives the figures. A trial top on P6 with the RTL before the
ingress change (T19a) had the same kind of error and met ``clk_prof``, but
``clk_cfg`` reached 521 ps.

``clk_cfg`` leaves the root through the toggle, an inverter, the bypass mux
and the output buffer. Synthesis renames the inverter and the mux, so the
trunk script's move of the divider's cells to the root missed them. In T19
the mux drove 3.8 fF of wire to the output buffer (1.1 fF in T18), and both
it and the output buffer were RVT cells that repair may not touch.

Fix
---

The global-route balance is gone. The ECO stage balances the branches on
the extracted wires instead, once, with whole pads of 25 ps that keep each
branch at or below the latest one. The trunk script places every cell
between the toggle and the output buffer at the root and makes the mux and
the output buffer LVT of the same size. They carry ``clk_cfg`` in both
modes, so the shift leg stays matched.

Run T20 had the balance and the placement fix, and rounded each branch's
pads to the nearest whole pad. That put 25 ps on six branches whose gap was
14 to 21 ps and raised the latest mean from 628 to 639 ps, so the rule now
keeps every branch at or below the latest. Run T21 has both fixes in full.

============================== ============= ============= ============= ============= =============
figure                         T19           T20           T21           T22           T23
============================== ============= ============= ============= ============= =============
setup after the ECO (flow, SS) -3.43 ps      +12.19 ps     +11.65 ps     +11.86 ps     +7.94 ps
hold after the ECO (flow, FF)  +7.51 ps      +7.58 ps      +7.73 ps      +7.72 ps      +7.48 ps
flat setup, SS func            -12.6 ps      +6.6 ps       +6.6 ps       +6.6 ps       +6.6 ps
flat hold, FF                  +3.0 ps       +2.7 ps       +3.0 ps       +1.6 ps       +1.6 ps
``clk_prof`` leaves, SS        561 to 666 ps 555 to 608 ps 544 to 593 ps 542 to 581 ps 557 to 612 ps
``clk_prof`` block skew, SS    104.5 ps      53.3 ps       49.5 ps       38.9 ps       54.9 ps
``clk_cfg``, SS                454 to 459 ps 409 to 415 ps 382 to 393 ps 381 to 388 ps 377 to 386 ps
branch pads on the routes      28            6             0             2             4
router violations              n/a           2             2             0             0
============================== ============= ============= ============= ============= =============

Every top on the 95.04 um partition (T19a to T21) kept two M6 spacing
violations after routing, where the ends of two VSS straps in the channels
sat 0.024 um from a partition's corner. The top's M6 straps now stop 0.1 um
short of each partition, which gives run T22 no router violation.

The top's sign-off run on T22 then failed its IR check on VSS: 2.034%
against 2%, 14.2 mV at bank 7's low register file, against 8.1 mV at bank 6.
On the wider die the last M7 pair of the 10.8 um pitch falls outside the
core, so bank 7's register files, at the east edge, hung from one VSS strap
on their west side where bank 6's have one on each side. One more M7 pair now
runs just inside the core's east edge (run T23).

The figures come from the ECO logs, the router reports, ``make
flat-timing`` and ``make clock-report`` on each layout. Every clock target
is met at SS and FF in T20 to T23. T23 is the layout that the flow of
commit 7a15d28 builds. T21, built again in the build folder, had given the
same DEF.

Not traced
----------

Without the global-route balance, the repair on the global routes buffered
13,965 nets (14,819 buffers) in run T22, and 14,323 nets in T21, that it
found to need sharper edges over the partitions, where the same repair in T18 and T19a buffered 4 nets and 1.
The top's own cells went from 109,040 (15,458 um2) in T19 to 122,840
(16,654 um2) in T21 and 122,138 (16,609 um2) in T22. A trial with a fresh estimate inside the incremental session
gave the same count, so the balance's estimate was not the cause. The
balance's closing detailed placement was: it moves the balance's new pads,
and the parasitics are then placement estimates, so the repairs of T18 and
T19 on the global routes ran on placement estimates. ``make
edge-repair-steps`` on T23's clock-tree database: after the balance, the
repair buffers no net; after the balance and a fresh global-route estimate,
14,073 nets (14,917 buffers); after a detailed placement that moves nothing,
or a fresh estimate alone, 14,081 nets, as in the route stage of T23.
