Reset mend: runs T24 and T25
============================

Release 1.0 (33143d0, layouts P6 and T23) had three defects that show when
the configuration domain is reset. We mended the RTL of the top, laid the top
out again as runs T24 and T25 and left the partition as it was, since its
netlist and layout did not change (P6).

Defects
-------

1. ``rst_cfg_n`` alone started a snapshot and a counter copy that nobody had
   requested. The ``EXPORT`` and ``PERF_SNAP`` toggles in ``top_axil`` were
   reset by ``rst_cfg_n``, while their ``clk_prof`` copies (``toggle_seen``,
   ``snap_seen``) follow them with no reset. After an odd number of writes
   the reset returned a toggle from 1 to 0 and the copy saw a request.
2. In a joint reset of ``rst_prof_n`` and ``rst_cfg_n`` the divider stops
   ``clk_cfg`` at the second ``clk_prof`` edge, so the slave, whose flops
   took their reset synchronously on ``clk_cfg``, kept ``axil_bvalid`` or
   ``axil_rvalid`` high through the reset. After the restart the slave acted
   at its first ``clk_cfg`` edge on stale state, because its synchronizer had
   not seen the reset either. From random power-up states the handshake of
   a write offered in the first cycle completed with no response, or a
   response came and ``HASH_SEED`` read 0.
3. ``rst_cfg_n`` alone reset ``HASH_SEED`` at the edge at which it cleared
   the enables. The partitions load the seed at every trace edge, and the
   enable needs two synchronizer flops and the accept flop to stop them, so
   paths taken in those cycles and still in T1 to T3 were hashed under seed 0.

Fix
---

* The toggles take the ``clk_prof`` reset, the same as their copies.
* ``u_reset_cfg`` is a synchronizer whose two flops clear asynchronously on
  ``rst_cfg_n``. Its output clears, also asynchronously, the four ready and
  valid flops of the port (``axil_wready`` is ``axil_awready``), the eight
  partition enables and the eight drop acknowledges. The other flops of the
  slave keep their synchronous reset, which they take at the first
  ``clk_cfg`` edge after a restart, because the synchronizer is then already
  low. These 22 flops are ``DFFASRHQNx1``, which the top may now use and the
  partition may not, and they are left out of scan (``flow/scan_swap.tcl``,
  the floorplan check).
* The partitions' ``cfg_hash_seed`` is a copy of ``HASH_SEED`` with no reset,
  loaded only at an edge at which the slave is out of reset, every enable is
  0 now and at the next edge, and ``STATUS[7:0]`` is all ones. The register
  itself still resets to 0 and reads back as written.

No new exception was needed. The path from ``rst_cfg_n`` to the
synchronizer's clears falls under the existing bound on the reset ports, and
the clears behind the synchronizer are timed as recovery and removal.

Allowing ``DFFASR*`` everywhere changed the partition's synthesis by 12
cells (32,065 against 32,053) and gave a routed utilization of 64.7%, below
the 65% floor of the floorplan check, with flow setup at -2.85 ps. The
partition therefore keeps the cell on its don't-use list, and its netlist
and layout are those of P6 again (instances 42,707, flow setup +6.55 ps).

Results
-------

Flow figures after the ECO stage, and ``make flat-timing``, ``make
clock-report`` and ``make unit-cells`` on the final layouts (T24 at e24554d,
T25 at a979997):

==================================== ============== ============== ==============
figure                               T23            T24            T25
==================================== ============== ============== ==============
setup WNS at SS, flow extraction     +7.9 ps        +11.95 ps      +11.62 ps
hold WNS at FF, flow extraction      +7.5 ps        +7.55 ps       +7.44 ps
instances                            136,527        133,375        133,636
crosstalk repair buffers             14,922         15,200         15,200
flat setup at SS, func               +6.6 ps        +6.1 ps        +5.2 ps
flat hold at FF, both modes          +1.6 ps        +3.2 ps        +3.2 ps
top's own routed cells               136,503        133,351        133,612
top's own cell area (clock report)   16,720.4 um2   16,599.3 um2   16,617.8 um2
``clk_cfg`` sinks, latency at SS     333, 377-386   365, 394-400   365, 394-400
scan chain 24 (``clk_cfg``)          333 flops      343 flops      343 flops
router DRC                           0              0              0
==================================== ============== ============== ==============

``clk_cfg`` gains the 32 flops of the seed copy as sinks, and chain 24 loses
the 22 asynchronous-clear flops. The top's synthesis changed beyond the
slave, because the cell list it maps to changed (84,914 cells against
86,367), and the instance count fell although the repair on the global
routes inserted more buffers. The cause of the drop was not looked into.

Checked on T24 before the release run: the floorplan and scan check, the
router reports, ``make equiv`` for the top (proved), the four-state reset
check, flat timing and the clock report (every target met), and sign-off's
size, structure, crossings, placement, grid, macros and routing groups
(``--only``, all passed). The crossings group accepts the raw ``rst_cfg_n``
on the synchronizer's clears under the existing reset entry. The design
groups (bench, coverage, mutants) passed on the mended RTL with the old
bench: 26 of 30 and 20 of 20 mutants by the design's own bench, the
survivors 10 and 11 as before. The same project checks passed again on
T25.

Slew on the scan enables (T24 to T25)
-------------------------------------

Sign-off's timing groups on T24 (``--only slack,electrical``) passed slack
(setup +5.5 ps, hold +7.4 ps) and failed electrical:

::

   FAIL  electrical   11 of 13 items passed, 1606 s
         fail slew/func/SS: 77 pins over; worst u_retire3.lane_pc[62]$_DFF_P_/SE 0.3297 ns (at most 0.32)
         fail slew/shift/SS: 77 pins over; worst u_retire3.lane_pc[62]$_DFF_P_/SE 0.3297 ns (at most 0.32)

The net is ``net289``, one BUFx2 driving 38 scan enables of core 3's retire
registers. The ECO stage had counted no slew miss, because the constraints
hold ``scan_en`` and ``test_mode`` by case analysis and the timer propagates
no slew on a constant net: on T24's database it read 34 ps at that pin with
the case analysis and 333.6 ps without it, with 149 misses in all. The ECO
stage now lifts the case analysis on those two ports at the top for its
slew and load repair (``flow/eco.tcl``). Run T25 is T24 with that ECO: 149
misses before repair and none after, 85.6 ps at the same pin, flow setup
+11.62 ps and hold +7.44 ps, 133,636 instances. The partition's ECO keeps its
code path, and P6 came out byte for byte the same.

Release 1.1
-----------

Release 1.1 is commit a979997. Both levels were signed off with the release
bars in a clone whose build folder was empty when it was made at e24554d,
and which was then pulled forward: the partition at cbb2d0a and the top at
a979997, in the order that ``make signoff`` uses. After e24554d only the
stages from the ECO on ran again (``flow/eco.tcl`` changed for the top), and
the layouts are P6 and T25, byte for byte those of the working build.
Between cbb2d0a and a979997 only the CI make targets, the reset cases' list
of misses and documents changed.

============ ========== ============ =========================== ====================== ====================================
level        run        verdict      checks                      run time               output
============ ========== ============ =========================== ====================== ====================================
``hpp_part`` cbb2d0a    SIGNOFF PASS 29 passed, 5 not applicable 48 minutes, 8 cores    runs/signoff/hpp_part.txt, section 3
``hpp_top``  a979997    SIGNOFF PASS 30 passed, 4 not applicable 4 h 49 min, 12 cores   runs/signoff/hpp_top.txt, section 3
============ ========== ============ =========================== ====================== ====================================

The top's two port audits ran side by side, shift in 187 minutes and func
in 225, within the time-out of 300 minutes (patience 5), and the record
check found all 20 figures within 2% of runs/signoff.csv. The new tests of
the three defects run inside the design's runs ``test=axil``,
``test=export`` and ``test=resets``, so sign-off's bench, gate-level runs and
mutants ran them too. The power-up case runs outside them, in ``make
bench-reset-cases`` (two-state, eight random starts) and its four-state
twin, and in ``make four-state-reset``. The project's own checks (``make
scan-flush scan-flush-broken flat-timing clock-report clock-report-tight
check-floorplan check-route-drc unit-cells equiv-top``) passed on T25 in the
working build at a979997. ``make ir-sum`` on the two release runs gave
1.36% on VDD and 1.69% on VSS of the 3% per rail.
