============================
Quiraing-HPP design review
============================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults that they could show. Every fault
below has been fixed in *Quiraing-HPP specification*, and no requirement was
eased. A later review of the plan found five more cases (S1 to S5, which the
testbench calls second review cases 1 to 5), and writing the specification and
the RTL turned up the rest (A1 onward).

Bench runs are named by their arguments (``bench run test=review, case R4``),
``make model`` runs the two Murphi models, and sign-off items are named by
check and item (``signoff timing: slack gating/func/ss``).


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - From power-up every flop is X and ``rst_prof_n`` is low for 16 cycles.
       The activity logic resets to "nothing pending", every trunk gate
       closes after the first edge, and the gated flops never clock their
       synchronous reset. ``exp_valid`` leaves reset as X and a random ingress
       valid writes a garbage record into a bank.
     - high
     - Every trunk gate is held open while its region's reset is asserted and
       for 4 ``clk_prof`` cycles after release. The 16-cycle minimum of
       ``rst_prof_n`` counts these edges.
     - four-state reset simulation (no X on ``exp_valid``, ``ev_valid``, bank
       and ingress valid bits), and ``bench run test=review, case R1`` (reset
       while a partition's gate is closed)
   * - R2
     - Partition 3 holds write pointer 9 and read pointer 5. ``rst_trc3_n``
       alone clears the write pointer, the read side sees 27 entries and adds
       23 records a second time. ``rst_prof_n`` alone adds slots 0 to 4 twice.
       With ``clk_trc3`` stopped a synchronous reset never acts.
     - high
     - The queue flush handshake. Each side clears only its own state,
       synchronously, and neither runs again until both pointers are zero (see
       S3, which replaced the plan's asynchronous pointer clear).
     - ``make model`` (message model, reset at every step), and ``bench run
       test=resets`` (each side alone in mid-traffic, exact totals for the keys
       sent after the reset)
   * - R3
     - Partitions 0 to 3 send to bank 0 and core 3 goes idle. Its gate closes
       while its ingress holds two records and ``ev_*`` a third. Bank 0's
       arbiter keeps granting a head that cannot pop, and adds it on every
       turn.
     - high
     - A partition's enable covers a pending queue, ``ev_valid``, a non-empty
       ingress, a pending credit and the flush. A bank pair's enable covers
       heads that target it, its pipeline, its chain stage and its walker.
     - ``bench run test=review, case R3`` (exact totals), and an assertion in
       every run that no ingress entry is granted twice
   * - R4
     - A loop with one backward taken branch merges four hits per cycle. The
       entry reaches 255 at cycle 64, later hits are lost, and after 1000
       cycles the bank holds 255 instead of 4000.
     - high
     - An entry whose count would pass 255 spills a record of 255 and keeps
       the remainder. The spill takes the queue write ahead of an allocation.
     - ``bench run test=workload`` (``branches_per_kcycle`` with one key
       merging four hits per cycle, no drop)
   * - R5
     - A halving sweep through the SRAMs takes 128 slots per bank, so a busy
       1000-cycle window retires 872 to 999 updates. Run only in idle cycles,
       it never runs under load and the counts pin at 4095.
     - high
     - Lazy halving with a 4-bit owed count per set, a walker in idle cycles
       and halving in the tracker at each tick.
     - ``make model`` (bank model), and ``bench run test=sweep`` (sustained
       misses with a tick every 64 cycles, 1000 updates per 1000 cycles, and
       lazily halved counts equal to the reference model's)
   * - R6
     - With ready registered on both sides, a two-entry ingress either loses a
       record or refills only every three or four edges, so a partition sends
       0.5 to 0.67 records per cycle and its queue fills in about 32 cycles of
       misses.
     - high
     - Credit flow control (``ev_credit``) with a six-entry ingress, which
       covers the whole credit loop.
     - ``make model`` (message model with these registers), ``bench run
       test=workload`` (``bank_updates_per_kcycle``, one record per cycle from
       each partition) and ``bench run test=review, case R6`` (two partitions
       on one bank, exact totals)
   * - R7
     - One cycle drops three keys and a Gray drop count goes from 3 to 6
       (0010 to 0101). A sampler in another clock can read 0 or 7.
     - medium
     - Binary count on ``clk_trc``, passed as a held snapshot under a request
       and acknowledge handshake.
     - ``bench run test=review, case R7`` (bursts of three drops per cycle at
       random clock phase, ``DROPS_K`` compared with the model)
   * - R8
     - With taps at about 250 ps and leaves at about 530 ps, an enable flop at
       the tap is clocked 280 ps early (157 ps at FF), against 60 ps within a
       region and 120 ps over the block.
     - high
     - No flop at the tap. Enable logic on late leaves drives each ICG enable
       directly and is timed as a clock-gating check with about 450 ps at SS.
     - ``signoff timing: slack gating/func/ss`` and ``gating/func/ff``, and the
       per-region latency and skew report against *clk_prof trunk plan*
   * - R9
     - At least 5,120 flops, about 370 um2 for scan and 8 to 24% layout growth
       put a 92 um partition at 71 to 87% utilization.
     - medium
     - The outline is sized from the cell area after scan times the growth
       over 0.66, about 105 um square for now, and the die grows with it.
     - the CI floorplan check on the placed partition, and
       ``signoff layout: placement`` (``utilisation_pct``) on the routed one
   * - R10
     - A divider on a 530 ps leaf, plus its clock-to-output, the bypass mux
       and two buffer levels, puts ``clk_cfg`` at about 690 ps against 450 ps.
     - medium
     - The divider is clocked at the root ahead of the taps and drives only
       its toggle and the ``clk_cfg`` tree. ``cfg_phase`` comes from a leaf
       flop.
     - ``signoff timing: clocks`` (``clock_latency_ns``) at SS, and
       ``signoff timing: slack hold/func/ff`` on the ``clk_cfg`` to
       ``clk_prof`` paths


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Bank pair 3 holds a count of 2,000 and its gate is closed. A sweep tick
       arrives, but the owed counts sit behind the closed gate and miss it, so
       after five ticks the count is still 2,000 instead of 62. Likewise, with
       only pair 3 busy, its candidate leaves stage 3 at an edge that the gated
       stage 2 never sees, and the path never reaches the tracker.
     - high
     - The sweep tick and chain stage c+1's valid are in bank pair c's enable,
       and the tick is in the tracker's enable.
     - ``bench run test=sweep`` (bank pair 3 alone holds 2,000, its gate
       closes, five ticks follow, and a touch shows the decayed count)
   * - S2
     - Entries A and B both hold 255 and both paths close in one cycle. Only
       one can spill, and the plan did not say what happens to the other. If
       B wraps to 0, 256 executions vanish without a drop. A single spill
       with a full queue has the same gap.
     - medium
     - The lowest-numbered spilling entry takes the write. Any other spill,
       or one without a queue slot, keeps 255, and the excess is dropped and
       counted.
     - ``bench run test=review, second review case 2`` (two entries at 255
       close in one cycle, exact counts and drops)
   * - S3
     - Partition 0 is sending when ``rst_trc0_n`` falls just before a
       ``clk_prof`` edge. The asynchronous clear of the read pointer changes
       not-empty inside the setup window of flops that are not in reset. The
       credit counter takes the pop but ``ev_valid`` does not, and the credit
       never returns. In the other direction the write side can mix two keys
       in a cache entry.
     - high
     - Queue state is cleared only by each side's own synchronous reset, and
       the sides agree through the flush handshake. ``ev_flush`` keeps the
       partition's trunk gate open while the write side is flushing.
     - ``make model`` (message model), ``bench run test=review, second review
       case 3`` (eight trace resets of a sending partition, full rate
       afterwards), ``bench run test=resets`` and ``signoff logic: crossings``
   * - S4
     - ``rst_prof_n`` falls alone while AXI4-Lite is idle. The divider stops,
       but the slave is not in reset and its ready outputs stay high, so a
       neighbour on ``clk_prof`` counts a write that the slave never sees. The
       asynchronous assertion can also cut a ``clk_cfg`` pulse short.
     - high
     - The divider and ``cfg_phase`` are reset only while ``rst_prof_n`` and
       ``rst_cfg_n`` are both asserted, so ``clk_cfg`` keeps running through
       a profiler reset.
     - ``bench run test=review, second review case 4`` (``rst_prof_n`` alone
       with a write arriving, ``cfg_phase`` still running)
   * - S5
     - The SRAMs power up with random contents and nothing clears them. A set
       starting at 3,100, 2,400, 1,900 and 900 behaves as a single way until
       up to 12 ticks have decayed it, and a matching tag adds to a false
       count. A model that starts at zero hides this.
     - high
     - ``rst_prof_n`` sets every owed count to 12, so the first operation on a
       set, or the walker, shifts all four counts to 0. The specification
       states that this reset empties the table.
     - ``bench run test=review, second review case 5`` (one set takes four new
       paths after ``rst_prof_n``), and ``signoff function: gatesim``, which
       fills the memories at random


Found in writing the specification and the RTL
==============================================

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The write side leaves ACK, runs briefly and is reset again before the
       read side has seen ``w_ack`` fall. The read side, in WAIT, now sees
       ``w_req`` and waits for both levels to be low, while the write side
       waits for ``r_flush``. Neither moves again.
     - high
     - The read side goes from WAIT to FLUSH when it sees ``w_req``.
     - ``make model`` (message model), and ``bench run test=resets``
   * - A2
     - A write side whose own reset keeps it in ACK, but otherwise forces
       REQ, has a reset value that depends on its state. From power-up the
       state is X, stays X through the reset, and the queue never starts in
       four-state simulation.
     - low
     - The write side's own reset forces REQ from every state. The handshake
       still completes because of A1.
     - four-state reset simulation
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
       the later release, the configuration registers first. The master keeps
       its valid outputs low during ``rst_cfg_n``, as AXI requires.
     - ``bench run test=resets`` (both resets together), and the four-state
       reset simulation
   * - A4
     - A victim taken from the previous cycle's state can be the slot that was
       allocated in that cycle, so a new key is evicted at once.
     - low
     - The victim for the next cycle leaves out the current victim slot. A slot
       allocated two cycles earlier can still be chosen, which is stated
       behaviour.
     - every bench run, whose checks come from the reference model with the
       same victim rule
   * - A5
     - The candidate chain keeps only the larger of two candidates at each
       stage, so a hot path can miss the tracker while a hotter one passes
       the same stage.
     - low
     - None. The tracker is approximate by design, the specification states
       the tie order, and the reference model follows it.
     - ``bench run test=export`` (exported beats compared with the model)
   * - A6
     - The flush handshake clears a side's pointer as soon as that side is
       reset. The other side, still running, sees the Gray pointer jump by
       several bits at once and reads stale slots or miscounts free ones,
       which is the failure of R2 again.
     - high
     - Each side holds its pointer while it stops and clears it only on entry
       to ACK (write side) or WAIT (read side), when the other side is known
       to have stopped.
     - ``make model`` (message model), and ``bench run test=resets``
   * - A7
     - The tracker's 16-way minimum in front of the replacement does not fit
       833 ps at SS.
     - medium
     - The replacement slot and the broadcast minimum are registered and one
       cycle old. The replacement slot can be an entry written in the cycle
       before, which is stated behaviour.
     - ``bench run test=export`` (exported beats compared with the model), and
       ``signoff timing: slack setup/func/ss``
