Mutant survivors and their tests
================================

The whole sign-off runs of the partition (P5) and the top (T18) at commit
03bb3f0 passed the mutant check, but each left four survivors. The partition's
were in the victim select, the drain of one cache entry and the write side
of the eviction queue's flush handshake. The top's were the busy flag of
bank 1, the reset hold counter, the read pointer reset of partition 2 and
the enable of pair gate 1.

Where the check runs
--------------------

The mutant check does not simulate the RTL hierarchy. At the partition it
compiles the top's RTL with ``hpp_part`` replaced by a flattened netlist that
carries the mutants, and at the top it flattens the whole design. A test can
therefore read only the ports, the top's own nets (at the partition) and the
cell models. A first set of checks that read the combining cache and the
queue's state from inside the partition caught all four partition survivors
in RTL builds, but did not compile against the flattened netlist, and was
rewritten at the ports.

Tests added
-----------

=========== ============================================ ==============================
survivor    test                                         run that catches it
=========== ============================================ ==============================
part 4      ``test=victims``: a full cache whose lowest  partition extra bench
            count a hot newcomer must evict
part 16     ``test=drain``: every queue fills while all  partition extra bench
            eight partitions drain into bank 0
part 101    ``ev_flush`` rises out of reset only with    ``HPP_PROBES_PART``,
            ``ev_wptr_gray`` at 0                        ``test=workload``
part 105    ``ev_flush`` rises again only after a reset  ``HPP_PROBES_PART``,
            of either side                               ``test=victims``
top 8, 25   no trunk gate pulses once the design is      ``HPP_PROBES_TOP``,
            idle (600 cycles of drain, 300 of window)    ``test=axil``
=========== ============================================ ==============================

The design's bench may list at most twelve runs, so the two directed tests
run in the partition's extra bench. Each check was seen to fail on its
mutant in a build of the flattened netlist before it was added. The gate
check also requires every gate to pulse in reset and for four cycles after
it, and fails when the hold is cut to three cycles.

Survivors that stay
-------------------

Top survivor 10 inverts bit 2 of the hold counter's decrement. From reset
the counter then runs 4, 7, 2, 5, 0 in place of 4, 3, 2, 1, 0, so the hold
lasts the same four cycles, and every reset reloads 4. No test can tell the
two apart.

Top survivor 11 drops the reset of partition 2's read pointer. After any
reset in operation the read side is in FLUSH at the next edge, which clears
the pointer while the gate is still held open, and only the write side sees
the clear one ``clk_prof`` edge later, within a synchronizer's spread. From
power-up, a read side that starts in WAIT with the acknowledge high keeps
random pointers and deadlocks the queue. In a build of the flattened netlist
7 of 256 random starts reached that state, and none of 2,880 partition starts
in the RTL build did, so a seed chosen to catch it would depend on the
netlist. It is listed as a survivor.

Results
-------

``make signoff-design`` at commit e6b9bd1 (sign-off's lock, design, bench,
coverage and mutant checks at both levels):

=========== ===================== ===================== ========================
level       whole draw            control draw          design's bench alone
=========== ===================== ===================== ========================
partition   30 of 30 (was 26)     20 of 20 (was 18)     93.3%, 90.0%
top         28 of 30 (was 26)     20 of 20              86.7%, 100%
=========== ===================== ===================== ========================

The bench's twelve runs are unchanged, and a separate ``--only gatesim`` run
of the top at e6b9bd1 passed on both netlists (24 of 24).
