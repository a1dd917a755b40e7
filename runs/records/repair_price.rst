Repair price, divider bypass, constant inputs and east straps
=============================================================

Run T14 left the top with five kinds of failure in its sign-off run and in
flat timing. This record covers the four that the flow of commit 2495332
removes, and the partition's timing view, which the same change mends.

Repair price
------------

Every repair in both levels' logs ended with the router's cost note
RSZ-9933: repair had stopped because further steps cost more area than the
slack they bought, while the partition still had room for half its cells
again and the top for nearly twice its own. The partition's ECO ended at
-5.35 ps in the flow's extraction. Sign-off read +1.7 ps on the same layout,
but the partition's ``clk_trc`` timing view is written from the flow's
extraction, so it stated a minimum period of 838.4 ps and the top's sign-off
run failed ``min_period`` at every partition by 5.4 ps.

We set the price at 20% of area for 1% of period in every stage of both
levels (``flow/common.tcl``). Repair now goes on while area buys time.

============================= ============== ==============
figure                        P4 / T14       P5 / T17
============================= ============== ==============
partition setup, flow ECO     -5.35 ps       +2.78 ps
partition setup, sign-off     +1.7 ps        +10.5 ps
partition hold, sign-off      +12.1 ps       +12.0 ps
partition ``clk_trc`` period  838.4 ps       830.2 ps
partition cells               37,817         43,249
partition utilization         66%            71%
top setup, flow ECO           -19.8 ps       +8.04 ps
top hold (FF), flow ECO       +7.3 ps        +7.34 ps
top instances                 106,703        120,635
flat setup, SS func           -19.8 ps       +2.8 ps
flat hold, FF shift           -18.9 ps       +4.0 ps
============================= ============== ==============

The partition, the top and flat timing figures come from the ECO logs, the
partition's whole sign-off run (runs/signoff/hpp_part.txt) and
``make flat-timing``. Layout added about 14% to the partition's cells and
13% to the top's, mostly in larger and faster cells. The whole flow of the
top took 10 minutes on 8 threads.

Divider bypass in scan shift
----------------------------

In functional mode ``clk_cfg`` leaves the root through the toggle's
clock-to-Q and an inverter. Scan shift takes the bypass, which skipped both,
so every ``clk_cfg`` register was clocked early against the ``clk_prof``
registers that it feeds:

========== ======================== ===================
corner     func source latency      shift, run T14
========== ======================== ===================
FF         104.8 to 137.6 ps        54.7 to 78.8 ps
SS         217.1 to 283.9 ps        105.7 to 153.8 ps
========== ======================== ===================

Shift hold then failed by 16.4 ps at FF in sign-off. The trunk script now
puts four HB1xp67 delay cells between the root and the mux's two bypass
inputs. Trial sessions on the T14 layout measured 100.6 to 133.2 ps (FF)
and 201.7 to 269.2 ps (SS) with them, against 96.8 to 126.7 and 190.7 to
251.6 with four BUFx2. Functional timing does not pass through the cells,
because the constraints cut the mux's direct inputs in that mode.

Constant inputs
---------------

``buffer_ports`` leaves out inputs under case analysis, and no repair
buffers a port's own net. ``test_mode`` drives the eight partitions and the
divider, and its port net reached 0.83 ns of slew at SS against 0.32 ns.
The tree stage now gives ``test_mode`` and ``scan_en`` a BUFx4 at the port
(``flow/cts.tcl``).

That was not enough. In run T17 the repairs after the tree left the buffer
driving all ten loads, since the placement estimate of the net showed no
slew miss, and the routed net, 111 fF of wire over 430 um, reached 1.1 to
1.4 ns at the partitions' pins in sign-off (``--only electrical``, every
mode and corner). The ECO stage now runs ``repair_design`` on the extracted
wires whenever the extraction shows a slew or load miss. On the top it found
8 misses and buffered 2,114 nets (2,127 buffers, 0.2% of area), and the
extraction after the ECO shows none (run T18). The partition has no miss, so
its ECO is unchanged.

============================= ============== ==============
figure                        T17            T18
============================= ============== ==============
setup, flow ECO               +8.04 ps       +6.77 ps
hold (FF), flow ECO           +7.34 ps       +7.34 ps
nets touched by the ECO       n/a            9,054
router violations             0              0
instances                     120,635        122,777
============================= ============== ==============

East register files
-------------------

Sign-off feeds the top over its M9 straps. At a pitch of 21.6 um the last
pair ended 18 um short of the east edge, and bank 7's register files there
dropped 17.1 mV on VSS, against about 10 mV for the others. The M8 and M9
straps, which carry no signals, now come every 10.8 um.

============ ============ ============
rail         T14          T17
============ ============ ============
VDD          1.73%        1.28%
VSS          2.45%        1.71%
============ ============ ============

The figures are sign-off's ``ir`` check (``--only ir``) on run T17, with the
top's limit of 2%.

Not covered here: the whole sign-off runs on runs P5 and T18, which are in
runs/signoff/.
