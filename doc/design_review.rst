============================
Quiraing-HPP design review
============================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. Every fault
below has been fixed in *Quiraing-HPP specification*, and no requirement was
eased. A later review of the plan found five more cases (S1 to S5, which the
testbench calls second review cases 1 to 5). Writing the specification, the
protocol models and the RTL turned up the rest (A1 onward).

Bench runs are named by their test and the check inside it (``bench run
test=review, case R4``). The runs are workload, sweep, resets, review, axil,
export, start, r2, models and collisions, and ``start`` begins from a random
state. ``make model`` runs the two Murphi models, and a variant number names
the broken model that must fail (see *Protocol models*). Sign-off items are
named by check and item (``signoff timing: slack gating/func/ss``).

The status is *fixed* when the design carries the fix and the named runs
cover it, *stated* when the behaviour is kept and specified, and *open* when a
covering run is missing, has not run yet or fails. An open bench item is
listed under its key in the sign-off pending list.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 19 9

   * - Id
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Status
   * - R1
     - From power-up every flop is X and ``rst_prof_n`` is low for 16 cycles.
       The activity logic resets to "nothing pending", every trunk gate closes
       after the first edge, and the gated flops never clock their synchronous
       reset. ``exp_valid`` leaves reset as X and a random ingress valid
       writes a garbage record into a bank.
     - high
     - Every trunk gate is held open while its region's reset is asserted and
       for 4 ``clk_prof`` cycles after release. The 16-cycle minimum of
       ``rst_prof_n`` counts these edges.
     - ``bench run test=start`` in the four-state simulator (minimum resets
       from an unknown state), and ``bench run test=review, case R1`` (reset
       while every partition gate is closed)
     - fixed
   * - R2
     - Partition 3 holds write pointer 9 and read pointer 5. ``rst_trc3_n``
       alone clears the write pointer, the read side sees 27 entries and adds
       23 records a second time. ``rst_prof_n`` alone adds slots 0 to 4 twice.
       With ``clk_trc3`` stopped a synchronous reset never acts.
     - high
     - The queue flush handshake. Each side clears only its own pointer,
       synchronously, and neither runs again until both pointers are zero (see
       S3, which replaced the plan's asynchronous pointer clear, and A6 and A8
       to A10).
     - ``make model``, ``bench run test=r2`` (each side alone at all 16
       pointer offsets, ``clk_trc3`` running and stopped) and ``bench run
       test=resets`` (each reset alone in mid-traffic, exact totals for keys
       sent after it)
     - fixed
   * - R3
     - Partitions 0 to 3 send to bank 0 and core 3 goes idle. Its gate closes
       while its ingress holds two records and ``ev_*`` a third. Bank 0's
       arbiter keeps granting a head that cannot pop, and adds it on every
       turn.
     - high
     - A partition's enable covers a pending queue, ``ev_flush``,
       ``ev_valid``, a non-empty ingress and a pending credit. A bank pair's
       enable covers heads that target it, its pipeline, its walker, the sweep
       tick and chain stages c and c+1.
     - ``bench run test=review, case R3`` (updates plus drops equal
       executions, and no other bank takes an update), and ``make model``
       variant 4
     - fixed
   * - R4
     - A loop with one backward taken branch merges four hits per cycle. The
       entry reaches 255 at cycle 64, later hits are lost, and after 1000
       cycles the bank holds 255 instead of 4000.
     - high
     - An entry whose count would pass 255 spills a record of 255 and keeps
       the remainder. The spill takes the queue write ahead of an allocation.
     - ``bench run test=workload`` (``branches_per_kcycle`` with one key
       merging four hits per cycle, no drop), and ``bench run
       test=collisions`` (a spill and an allocation in one cycle)
     - fixed
   * - R5
     - A halving sweep through the SRAMs takes 128 slots per bank, so a busy
       1000-cycle window retires 872 to 999 updates. Run only in idle cycles,
       it never runs under load and the counts pin at 4095.
     - high
     - Lazy halving with a 4-bit owed count per set, a walker in idle cycles
       and halving in the tracker at each tick.
     - ``make model`` (bank model), and ``bench run test=sweep`` (sustained
       misses with a tick every 64 cycles, and lazily halved counts equal to
       the reference model's)
     - fixed
   * - R6
     - With ready registered on both sides, a two-entry ingress either loses a
       record or refills only every three or four edges, so a partition sends
       0.5 to 0.67 records per cycle and its queue fills in about 32 cycles of
       misses.
     - high
     - Credit flow control (``ev_credit``) with six credits and an ingress
       that holds six records, which covers the whole credit loop.
     - ``make model`` (eviction model with these registers), ``bench run
       test=workload`` (``bank_updates_per_kcycle``) and ``bench run
       test=review, case R6`` (two partitions on one bank, exact totals)
     - fixed
   * - R7
     - One cycle drops three keys and a Gray drop count goes from 3 to 6 (0010
       to 0101). A sampler in another clock can read 0 or 7.
     - medium
     - Binary count on ``clk_trc``, passed as a held snapshot under a request
       and acknowledge handshake.
     - ``bench run test=review, case R7`` (bursts of three drops per cycle at
       a random trace clock period, every ``DROPS_6`` read a value the counter
       held)
     - fixed
   * - R8
     - With taps at about 250 ps and leaves at about 530 ps, an enable flop at
       the tap is clocked 280 ps early (157 ps at FF), against 60 ps within a
       region and 120 ps over the block.
     - high
     - No flop at the tap. Enable logic on late leaves drives each ICG enable
       directly and is timed as a clock-gating check with about 450 ps at SS.
     - ``signoff timing: slack gating/func/ss`` and ``gating/func/ff``, and
       the per-region latency and skew report against *clk_prof trunk plan*
     - fixed (T27: every region's skew is at most 31.1 ps at SS in ``make
       clock-report``, and the least enable slack is 12.6 ps of setup at SS,
       at bank pair 3's gate in ``make flat-timing``. The least enable hold
       slack was 167 ps at FF on T26, *clk_prof trunk plan*, section Gate
       latency. The top's sign-off slack check passed every mode and corner
       on T23 at 7a15d28.)
   * - R9
     - At least 5,120 flops, about 370 um2 for scan and 8 to 24% layout growth
       put a 92 um partition at 71 to 87% utilization.
     - medium
     - The outline is sized from the cell area after scan times the measured
       growth over 0.66, now 95.04 um square (run P7), and the die follows it.
     - the CI floorplan check on the routed partition, and ``signoff layout:
       placement`` (``utilisation_pct``)
     - fixed (P2 placed at 59.7% against 61 to 71%. The re-sized outline
       placed at 64.1% in run P3 and routed at 65.2% in run R-P3. P5 routed
       at 70.6%, and the outline of P7 routes at 66.2%.)
   * - R10
     - A divider on a 530 ps leaf, plus its clock-to-output, the bypass mux
       and two buffer levels, puts ``clk_cfg`` at about 690 ps against 450 ps.
     - medium
     - The divider is clocked at the root ahead of the taps and drives only
       its toggle and the ``clk_cfg`` tree. ``cfg_phase`` comes from a leaf
       flop.
     - ``signoff timing: clocks`` (``clock_latency_ns``) at SS, and ``signoff
       timing: slack hold/func/ff`` on the ``clk_cfg`` to ``clk_prof`` paths
     - fixed (T27: ``clk_cfg`` at 367 to 379 ps at SS in ``make
       clock-report``, and the top's sign-off slack check passed on T23 at
       7a15d28. The clocks group passed on T18 at 423fde9.)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 19 9

   * - Id
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Status
   * - S1
     - Bank pair 3 holds a count of 2,000 and its gate is closed. A sweep tick
       arrives, but the owed counts sit behind the closed gate and miss it, so
       after five ticks the count is still 2,000 instead of 62. Likewise, with
       only pair 3 busy, its candidate leaves stage 3 at an edge that the
       gated stage 2 never sees, and the path never reaches the tracker.
     - high
     - The sweep tick and the valid bits of chain stages c and c+1 are in bank
       pair c's enable, and the tick and stage 0's valid are in the tracker's
       enable. Both halves of the case now behave as the specification states.
     - ``bench run test=sweep``, steps "pair 3 alone", "after five ticks" and
       "touch after decay". Only partition 3 and pair 3 carry traffic there,
       so the export also shows that the candidate crossed the three gated
       stages.
     - fixed
   * - S2
     - Entries A and B both hold 255 and both paths close in one cycle. Only
       one can spill, and the plan did not say what happens to the other. If B
       wraps to 0, 256 executions vanish without a drop. A single spill with a
       full queue has the same gap.
     - medium
     - The lowest-numbered spilling entry takes the write. Any other spill, or
       one without a queue slot, keeps 255, and the excess is dropped and
       counted. Which key sits in the lower entry is not visible, so either
       key may spill.
     - ``bench run test=review``, case 2 (one key ends at 257 and the other at
       255, 2 drops), and ``bench run test=collisions``, spill with a full
       queue (eight partitions flood one bank)
     - fixed
   * - S3
     - Partition 0 is sending when ``rst_trc0_n`` falls just before a
       ``clk_prof`` edge. The asynchronous clear of the read pointer changes
       not-empty inside the setup window of flops that are not in reset. The
       credit counter takes the pop but ``ev_valid`` does not, and the credit
       never returns. In the other direction the write side can mix two keys
       in a cache entry.
     - high
     - Queue state is cleared only by each side's own synchronous logic, and
       the sides agree through the flush handshake. ``ev_flush`` keeps the
       partition's trunk gate open while the write side is not running.
       Credits and the ingress are reset only by ``rst_prof_n``.
     - ``make model``, ``bench run test=review``, case 3 (eight trace resets
       of a sending partition, full rate afterwards), ``bench run test=r2``,
       ``bench run test=models``, ``signoff logic: crossings``, and ``make
       bench-review-cases``, test ``reset_crossing`` (``rst_trc0_n`` 0 to 23
       trace cycles into a stream of one eviction a cycle, which spans a
       record's crossing from its write to its credit's return, at 0.833 and
       1.3 ns, then no record twice, full rate and exact totals), also in
       sign-off's extra bench at both levels. ``make bench-review-faults`` sees the test fail with a credit taken on the
       flush and with the read pointer cleared by the trace reset.
     - fixed
   * - S4
     - ``rst_prof_n`` falls alone while AXI4-Lite is idle. The divider stops,
       but the slave is not in reset and its ready outputs stay high, so a
       neighbour on ``clk_prof`` counts a write that the slave never sees. The
       asynchronous assertion can also cut a ``clk_cfg`` pulse short.
     - high
     - The divider and ``cfg_phase`` are reset only while ``rst_prof_n`` and
       ``rst_cfg_n`` are both asserted, so ``clk_cfg`` keeps running through a
       profiler reset.
     - ``bench run test=review``, case 4 (``rst_prof_n`` alone with a write
       arriving, ``cfg_phase`` still running, the write read back)
     - fixed
   * - S5
     - The SRAMs power up with random contents and nothing clears them. A set
       starting at 3,100, 2,400, 1,900 and 900 behaves as a single way until
       up to 12 ticks have decayed it, and a matching tag adds to a false
       count. A model that starts at zero hides this.
     - high
     - ``rst_prof_n`` sets every owed count to 12, so the first operation on a
       set, or the walker, shifts all four counts to 0. The specification
       states that this reset empties the table.
     - ``bench run test=review``, case 5 (one set takes four new paths after
       ``rst_prof_n``), and ``bench run test=start`` (memories unknown or
       random at power-up)
     - fixed


Found in writing the specification, the models and the RTL
==========================================================

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 19 9

   * - Id
     - Failing case
     - Severity
     - Fix as built
     - Covered by
     - Status
   * - A1
     - The read side leaves WAIT only when it sees ``w_ack`` and ``w_req``
       both low. A second trace reset arrives just after the write side has
       left ACK, so the read side sees ``w_ack`` low and ``w_req`` high in one
       sample, and both sides wait for each other.
     - high
     - WAIT ends on ``w_ack`` seen low alone, and a pending ``w_req`` is taken
       from RUN on the next edge. (The first fix, a move from WAIT to FLUSH on
       ``w_req``, failed as A8.)
     - ``make model`` (liveness, variant 8), and ``make bench-review-cases``,
       test ``reset_twice`` (a second ``rst_trc3_n`` 0 to 27 trace cycles
       after the first, the gate closed between them at the longer gaps, then
       exact totals). R can miss W's single cycle in RUN only while
       ``clk_prof`` is slower than ``clk_trc3``, so most sweeps run it at 1.9
       or 1.3 ns. Its Verilator build counts the read side's edges in the window
       and fails if no sweep reaches it: 8 edges in 6 of the 12 slow sweeps,
       none in the sweep at one period. It also runs in sign-off's extra
       bench at both levels, built there without the count.
       ``make bench-review-faults`` sees the test fail with the fault brought
       back.
     - fixed
   * - A2
     - The read side is in FLUSH after ``rst_prof_n`` and the write side in
       ACK when ``rst_trc_n`` arrives. If that reset forces REQ from ACK,
       ``w_ack`` drops for a few edges and rises again. The read side takes
       the old ``w_ack``, enters WAIT, sees the short low, runs, and then
       meets the new ``w_ack``.
     - high
     - The write side's own reset keeps ACK until it is released. It is
       written so that an unknown state after power-up resolves to REQ in
       four-state simulation.
     - ``make model`` (variant 6), ``bench run test=models`` (a trace reset 0
       to 7 trace cycles into a profiler flush), and ``bench run test=start``
       in the four-state simulator
     - fixed
   * - A3
     - ``rst_prof_n`` and ``rst_cfg_n`` fall in the same cycle and rise
       together. The divider stops ``clk_cfg`` within two ``clk_prof`` edges,
       possibly before any ``clk_cfg`` edge has reached the configuration
       synchronizer, so after release the configuration registers keep their
       old values.
     - high
     - The divider's reset passes through a second synchronizer stage, and
       that delayed reset is added to the ``clk_prof`` and ``clk_cfg`` resets.
       Both domains then leave a joint reset about 4 ``clk_prof`` cycles after
       the later release, the configuration registers first. The ``clk_cfg``
       reset synchronizer clears asynchronously on ``rst_cfg_n``, and so do
       the slave's ready and valid outputs, the enables and the drop
       acknowledges, so nothing stale is seen during the stop or at the
       first ``clk_cfg`` edge after it.
     - ``bench run test=start`` (joint reset at its minimum length),
       ``bench run test=resets`` (all resets together), ``test=axil`` (joint
       resets with a response waiting and a write offered in the first cycle,
       in every order of release), ``make bench-reset-cases`` and the
       four-state reset check (power-up through a joint reset)
     - fixed
   * - A4
     - A victim taken from the previous cycle's state can be the slot that was
       allocated in that cycle, so a new key is evicted at once.
     - low
     - The victim for the next cycle leaves out the current victim slot. A
       slot allocated two cycles earlier can still be chosen, and the victim
       after a reset is not specified. Both are stated behaviour.
     - ``bench run test=collisions`` (a hit on the victim slot), and ``bench
       run test=export`` in both simulators, whose reference model follows both
       victim phases after a trace reset until the count readout or the drop
       counter tells them apart
     - stated
   * - A5
     - The candidate chain keeps only the larger of two candidates at each
       stage, so a hot path can miss the tracker while a hotter one passes the
       same stage.
     - low
     - None. The tracker is approximate by design. The specification states
       the tie order and that an exact tracker count needs the key's last
       update to pass the chain alone.
     - ``bench run test=export`` and ``bench run test=sweep`` (exact exports
       after a slow drain, bounds during traffic)
     - stated
   * - A6
     - The write side clears its pointer as soon as it is reset. A trace reset
       arrives with one record in the queue, and the read side, still running,
       sees the write pointer at zero before it sees ``w_req``. It reads a
       slot that the flush has emptied, and its pointer is then ahead of the
       write pointer, which is R2 again.
     - high
     - The write side holds its pointer in REQ and clears it on entering ACK.
       The read side clears its own on its reset or on entering FLUSH. After a
       trace reset the write side has already stopped by then, and after a
       profiler reset any record that it overwrites is one that the reset may
       lose.
     - ``make model`` (variant 1), ``bench run test=models`` (trace resets
       while the read side streams, ``clk_trc`` at 1.3 ns) and ``bench run
       test=r2``
     - fixed
   * - A7
     - The tracker's 16-way minimum in front of the replacement does not fit
       833 ps at SS.
     - medium
     - The replacement slot and the broadcast minimum are registered and one
       cycle old, and the search is one level of all-pairs compares. The
       replacement slot can be an entry written in the cycle before, which is
       stated behaviour.
     - ``bench run test=export`` (exported beats compared with the model), and
       placement run T5 (+24.4 ps at SS, where T2 had missed by 51.9 ps on
       this search)
     - fixed
   * - A8
     - The read side leaves FLUSH without looking at ``w_req`` and answers a
       ``w_req`` seen in WAIT with a new flush. After one trace reset, with
       ``clk_prof`` much faster than ``clk_trc``, it sees ``w_ack`` before the
       old ``w_req`` has fallen in its synchronizer, takes that ``w_req`` as a
       new request and starts a second round that the write side never asked
       for. The eviction model found this in the RTL's first handshake.
     - high
     - FLUSH ends only with ``w_req`` seen low, WAIT ignores ``w_req``, and a
       pending request is taken from RUN.
     - ``make model`` (variant 7), and ``bench run test=models`` (trace resets
       while the read side streams, ``clk_trc`` at 1.3 ns against 0.833 ns)
     - fixed
   * - A9
     - ``rst_prof_n`` completes a flush up to WAIT, and a second
       ``rst_prof_n`` sends the read side back to FLUSH before the write side
       has seen ``r_flush`` fall. The write side leaves ACK on the short low,
       the read side takes the old ``w_ack`` as the answer to its new flush,
       and the write side then enters ACK a second time and clears the queue
       while the read side runs.
     - high
     - The read side's reset leaves WAIT alone while ``w_ack`` is seen high,
       and starts the new flush once it is seen low.
     - ``make model`` (variant 2), and ``bench run test=models`` (a second
       ``rst_prof_n`` 1 to 6 cycles after the first, ``clk_trc`` at 1.9 ns)
     - fixed
   * - A10
     - The crossing synchronizers are reset by their own side. The write side
       is in ACK when ``rst_trc_n`` arrives, its copy of ``r_flush`` is reset
       to zero, and after release it reads that as the end of the read side's
       flush and returns to RUN while the read side is still in FLUSH.
     - high
     - The five synchronizers of the pointers and handshake levels take no
       reset, as an exception to the synchronous-reset rule.
     - ``make model`` (variant 5), and ``bench run test=models`` (a trace
       reset 0 to 7 trace cycles into a profiler flush)
     - fixed
   * - A11
     - Each ingress buffer reads ``buffer[read_pointer]`` with a 3-bit pointer
       into five entries, so the read is undefined for pointer values 5 to 7.
       These values are never reached after reset, but the top's equivalence
       proof had to let that read take any value.
     - low
     - Pointer values 5 to 7 read entry 4, selected by pointer bit 2 alone.
       An assertion in ``top_ingress`` checks that both pointers stay below
       five after reset.
     - every bench run in both simulators (the assertion), and the top's
       equivalence proof, which no longer allows any value for an x
     - fixed
