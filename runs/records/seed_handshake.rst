Seed copy handshake: run T26
============================

Release 1.1 (a979997, layouts P6 and T25) gave the partitions a copy of
``HASH_SEED`` that the slave loaded at a ``clk_cfg`` edge at which the slave
was out of reset, every enable was 0 now and at the next edge, and the
synchronized ``st_drained`` was all ones. The copy could still change under
a partition that took lanes. We mended the top's RTL, laid the top out again
as run T26 and left the partition as it was (P6, byte for byte).

Defect
------

The slave saw a partition only through its own enable flop and through
``st_drained``, which reached it two ``clk_cfg`` edges late. An enable pulse
shorter than the round trip (the partition's enable synchronizer, one trace
edge for ``st_drained`` to fall, and the slave's synchronizer) left at least
two ``clk_cfg`` edges at which every term of the load held while the pulse
was still in the partition's synchronizer, or while the partition already
took lanes. ``part_retire_in`` samples the seed at every trace edge, so the
change reached the hash at once. Two back-to-back writes (``CTRL`` = 1, then
0) make a pulse of 6 ``clk_prof`` cycles, and with core clocks from 1.3 ns up
the window counted under the later seed, whole or in part. The drain of
another partition ending at that moment, or a ``HASH_SEED`` write while
another partition is enabled, supplies the pending seed.

Fix
---

The enable and ``st_drained`` now form a handshake in ``top_axil``:

* An enable rises only while the partition shows drained, so a partition
  that shows not drained after the rise has seen the enable.
* Once up, the enable stays up, whatever the registers say, until the
  partition shows not drained. No pulse is then too short for the
  partition's synchronizer, and at a stopped trace clock the enable waits.
* ``rst_cfg_n`` still clears the enables at once. One that its partition
  had not shown yet is kept in ``enable_owed`` (eight flops, reset only by a
  joint reset) and rises again after the reset until the partition shows it.
  The drained synchronizer now also keeps its value through ``rst_cfg_n``
  alone.
* The copy loads only with the slave out of reset, no enable up or owed,
  none asked for, and every partition drained.

No timing exception was added. The seed crossing keeps its static waiver,
and its reasons in both sign-off configurations and both SDC files now
state the handshake. A race with the queue flush after ``rst_trcK_n`` or
``rst_prof_n`` remained, found by reasoning and untested at this release. It
was mended in release 1.3 (*Drained flag without reset: runs P7 and T27*).

Tests
-----

``seed_pulse_reset`` (55 rounds) and ``seed_pulse_write`` (88 rounds) sweep
core K from 0.833 to 16 ns. They run at the end of ``test=resets`` and in
``make bench-reset-cases``. On the RTL of 96c6f42 they failed with 70 and 73
errors in the two-state simulator and 69 and 73 in the four-state one, for
example::

   pulse across a HASH_SEED write with core 2 enabled, core 5 at 2.600 ns,
   0/4 into its cycle: 4 of core 5's executions in the window count under
   the later seed 0x0b96c35a

On ce2221c every round passes in both simulators, and the twelve design runs
pass in 32.8 s in all.

Results
-------

Flow figures after the ECO stage, and ``make flat-timing``, ``make
clock-report``, ``make unit-cells`` and the scan stitcher's report on the
final layouts (T25 at a979997, T26 at ce2221c):

==================================== ============== ==============
figure                               T25            T26
==================================== ============== ==============
setup WNS at SS, flow extraction     +11.62 ps      +11.58 ps
hold WNS at FF, flow extraction      +7.44 ps       +7.46 ps
instances                            133,636        135,947
crosstalk repair buffers             15,200         14,114
flat setup at SS, func               +5.2 ps        +6.6 ps
flat hold at FF, both modes          +3.2 ps        +1.8 ps
top's synthesized cells              84,914         86,362
``u_axil`` synthesized, routed cells 1,606, 3,763   1,680, 4,035
top's own cell area (clock report)   16,617.8 um2   16,662.2 um2
``clk_cfg`` sinks, latency at SS     365, 394-400   373, 383-392
scan chain 24 (``clk_cfg``)          343 flops      351 flops
router DRC                           0              0
==================================== ============== ==============

The eight ``enable_owed`` flops are the new ``clk_cfg`` sinks and join chain
24. Synthesis gave 1,448 more cells, although the slave gained 74. The
other units moved both ways (``u_topk`` +646, ``u_export`` +846, the owed
counts -453), as synthesis re-timed the whole top; the cause was not looked
into further. The top's record of synthesized cells and own cell area was
updated to T26 before the release run.

Checked on T26 before the release run: ``make equiv-top`` (proved, 20 s),
the four-state reset check, ``make scan-flush`` (every chain in both clock
orders), flat timing and the clock report (every target met) and the router
reports. Flat hold at FF fell to +1.8 ps. It is met, but thinner than in
T25.

Release 1.2
-----------

Release 1.2 is commit 21c3aa5. Both levels were signed off with the release
bars in the release clone (its build folder that of release 1.1), pulled
forward: the partition at 8f362b1 and the top at 21c3aa5. Between the two
only runs/signoff.csv changed, where the top's synthesized cells and cell
area were re-recorded from T26. The build stages compare their inputs'
content, so the partition ran again from synthesis (the comments of its
constraints changed) and gave P6 byte for byte, and the top gave T26, byte
for byte that of the working build.

============ ========== ============ =========================== ====================== ====================================
level        run        verdict      checks                      run time               output
============ ========== ============ =========================== ====================== ====================================
``hpp_part`` 8f362b1    SIGNOFF PASS 29 passed, 5 not applicable 38 minutes, 8 cores    runs/signoff/hpp_part.txt, section 2
``hpp_top``  21c3aa5    SIGNOFF PASS 30 passed, 4 not applicable 3 h 30 min, 12 cores   runs/signoff/hpp_top.txt, section 2
============ ========== ============ =========================== ====================== ====================================

The top's run finished its port audits (clocks, sdc, constrained and
exceptions) 3 hours 20 minutes in, within the time-out of 300 minutes
(patience 5), and the record check found all 20 figures within 2% of
runs/signoff.csv: setup +5.9 ps (``exp_ready`` into the export's beat
register at SS), hold +7.0 ps (a retire input at FF), recovery +752.9 ps,
removal +62.6 ps, 160.96 mW. A first start of the run at 7 cores, beside the
partition's run and then beside a CI run, was stopped by the kernel for want
of memory 27 minutes in and gave no verdict; the run above was started again
with nothing else beside it. ``make ir-sum`` on the two release runs gave
1.35% on VDD and 1.69% on VSS of the 3% per rail. The project's own checks
(``make equiv-top flat-timing scan-flush four-state-reset check-route-drc
clock-report unit-cells``) passed on T26 in the working build at ce2221c,
and ``make bench-review-faults`` passed on the same RTL. The local CI run on
a clean clone of 2bfa7cf passed in 1,114 s with an empty HOME.
