Drained flag without reset: runs P7 and T27
===========================================

Release 1.2 (21c3aa5, layouts P6 and T26) made each partition enable and
the partition's ``st_drained`` a handshake, so that the slave knows when a
partition can take lanes and loads the partitions' copy of ``HASH_SEED``
only when none can. The handshake still failed across trace resets. We
changed the RTL of both levels, laid out the partition again as run P7 and
the top as run T27.

Defect
------

The slave took any low ``st_drained`` as the partition's sign that it had
seen its enable. Three things other than the enable lowered it:
``rst_trcK_n``, which reset the flag to 0, and the queue flush of either
reset, through the write side's state (``write_run``) and the queue's
emptiness as the write side sees it. ``rst_trcK_n`` also restarted the
partition's enable synchronizer at 0. So the slave could drop an enable,
cleared by software meanwhile, that the partition had not seen since its
reset. Out of reset, the write side leaves the flush's acknowledge state at
its first edge when the read side has already ended the flush, the
synchronizer takes the still-high enable, and ``st_drained``, computed from
the synchronizer's output alone, is high for one cycle while the enable sits
in the first flop. The slave then saw every partition drained and no enable
up, and loaded a waiting seed while partition K went on to take two cycles
of lanes. With ``rst_prof_n`` and then ``rst_trc5_n`` at their minimum
lengths and ``CTRL`` = 0 written a few cycles after ``rst_trc5_n`` rose,
core 5 at 2 to 16.4 ns hashed 4 to 12 executions under the later seed.

Fix
---

* ``st_drained`` is now low only for the partition's own state: the
  synchronized enable, an enabled lane in T0 to T3, a valid cache entry or a
  queue write in flight. It takes no reset, and neither does the enable
  synchronizer, which keeps following ``cfg_enable`` through
  ``rst_trc_n``. In the reset the pipeline and the cache hold nothing, so
  the flag shows the enable alone. A low flag therefore always means that
  the partition has seen the enable, and a partition whose enable is still
  up at the end of its reset takes lanes again until the enable falls,
  under the seed in place when the window opened.
* The queue's part of ``STATUS[K]`` moves to the top. ``top_activity`` sees
  partition K's queue empty when its synchronized write pointer equals
  ``ev_rptr_gray``, its synchronized ``ev_flush`` is 0 and ``rst_prof_n``
  has been released for 4 cycles, and registers that on ``clk_prof``. The
  slave delays the synchronized flag by two more ``clk_cfg`` edges and ANDs
  the two. The flag rises at least one ``clk_trc`` cycle after the
  partition's last queue write, and that write's pointer reaches the
  register within four ``clk_prof`` edges, against at least seven for the
  delayed flag.
* The copy loads as before, on the synchronized flags, and also waits for
  ``STATUS`` to read all ones, so that it changes only while software can
  see every partition disabled and drained.

No timing exception was added. The seed crossing keeps its static waiver,
with its reasons in both sign-off configurations and both SDC files stating
why it holds now.

Layout
------

The partition's first layout on the new RTL (at b8d0c3d, before f7807c4)
met 180 endpoints, 9.9 ps short of the repair's aim, on the combining
cache's entry registers at global route. The repair there bought them back
with 2,558 buffers and 4.6% of area and routed at 67.9% of the rows, over
the floorplan check's 66% plus or minus 1 point:

::

   MISS  floorplan/hpp_part/utilization: routed 67.9% (5857.1 of 8626.7 um2), placed 62.0% (target 65 to 67%)

The first step of that repair sizes every cell together and lost slack
(2,484 endpoints short). Turning off the partition's area recovery for the
repair changed nothing (5,815 um2). With buffering left out of this one
repair, sizing alone mended the endpoints at 5,706 um2, with flow setup
+13.0 ps at global route. The partition's repair on the global routes now
runs without buffering, and P7 is that layout.

The top's first layout on the new RTL met timing in the flow (setup +7.97 ps
after the ECO) but missed in flat timing at SS:

::

   ss     func         -3.3        -17.4       10       22.1          0.0        0 FAIL

The ten endpoints were export outputs, each behind four or five hold buffers
that the hold repair on the global routes had added (exp_data[35]: 971.6 ps
arrival against 968.4 ps required). Each port budget counts from the
register whose clock arrival is nearest the mean (``at_mean_arrival``), and
the timer then removes the pessimism of the clock path that the port's
register shares with it. That credit depends on which register is nearest,
and that depends on what a session loads. Against a register in the export
registers' own gate branch (the choice of the flow's session with both
corners and extracted wires) exp_data[35] met by 55 ps, and against one in
a bank column, which the ECO had taken when it read the constraints before
the extraction, it missed by 1.8 ps. Flat timing, one corner with the
partitions' netlists, took a partition register and missed by 3.3 ps.

The top's ECO now repairs setup against budgets that take no such credit:
it reads the constraints again with the reference pin taken out of every
maximum budget, moved by the slow corner's mean arrival (early for outputs,
late for inputs), and reads them as written again for the hold repair. A
trial with the mean taken without derating passed exp_data[19] by 14 ps,
which flat timing then missed by 15.7 ps, and a trial that also took the
reference pins out of the minimum budgets failed hold at 1,534 endpoints at
FF. T27 is the layout of the version committed at 6cb7ed8.

Tests
-----

``seed_trace_reset`` (the pending seed held through ``rst_cfg_n`` by
partition 2 behind a stopped clock) and ``seed_trace_reset_write`` (a
``HASH_SEED`` write while partition 5 is enabled) sweep core 5 over 2.0 to
16.4 ns, the ``CTRL`` = 0 write from one cycle before to four after
``rst_trc5_n`` rises and three overlaps of the two resets, 144 points each.
On 00224b0, 37 and 36 points fail in Verilator (37 and 35 in the four-state
simulator), every period at the offset of three cycles, for example::

   core 5 at 16.4 ns, rst_trc5_n 20 cycles after rst_prof_n, CTRL = 0 aimed
   3 cycles ...: 4 of core 5's executions after the resets count under the
   later seed 0x0b96c35a

On the mended RTL every point passes in both simulators. Both sweeps run at
the end of ``test=resets`` (28 s in Verilator) and in ``make
bench-reset-cases`` and its four-state twin. The stimulus times the flush
from the clock periods, since sign-off runs the bench on netlists; the make
build also checks it through probes of partition 5.

The release 1.2 test ``seed_pulse_reset`` first failed on the mended RTL at
one restart time of partition 2: with ``STATUS`` from the flag alone,
partition 2 showed drained before the first write landed, and the copy
legitimately took the new seed ahead of the window, against the test's
premise. With the copy also waiting for ``STATUS`` all ones, the test passes
unchanged.

Results
-------

Flow figures after the ECO stage, and ``make flat-timing``, ``make
clock-report``, ``make unit-cells``, ``make check-floorplan`` and the scan
stitcher's report on the final layouts (P6 and T26 at 21c3aa5, P7 and T27 at
6cb7ed8). The partition's sign-off slack is that of its release run for P6
and of its slack group (``--only slack``) for P7.

===================================== ============== ==============
figure                                P6, T26        P7, T27
===================================== ============== ==============
partition synthesized cells           32,053         31,882
partition routed cell area            5,679.7 um2    5,707.6 um2
partition utilization, routed         65.8%          66.2%
partition setup / hold, flow          +6.55 / +12.24 +17.73 / +11.37
partition setup / hold, sign-off      +10.2 / +11.5  +23.3 / +10.4
top synthesized cells                 86,362         86,967
top's own cell area (clock report)    16,662.2 um2   16,791.9 um2
top instances after the ECO           135,947        136,971
crosstalk repair buffers (route)      14,114         14,545
top setup / hold, flow                +11.58 / +7.46 +11.85 / +7.66
flat setup at SS, func                +6.6 ps        +11.8 ps
flat hold at FF, both modes           +1.8 ps        +4.8 ps
flat setup at SS, shift               +1535.0 ps     +1526.4 ps
``clk_cfg`` sinks, latency at SS      373, 383-392   389, 367-379
scan chain 24 (``clk_cfg``)           351 flops      367 flops
router DRC                            0              0
===================================== ============== ==============

The 16 new ``clk_cfg`` flops are the two extra stages of the drained flags,
and the eight ``queue_idle`` flops are on ``clk_prof``. The partition's two
synchronizer flops lost their reset. Checked on P7 and T27 before the
release runs: ``make equiv`` (both proved, 43 s and 17 s), ``make
scan-flush`` (every chain of both levels in both clock orders), ``make
four-state-reset``, ``make check-floorplan`` and ``make check-route-drc``
with their bad cases, and every clock target of ``make clock-report``.
