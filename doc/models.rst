Protocol models
===============

Two Murphi models check the parts of the design whose ordering rules can
lose or double-count an eviction record: the path of a record from one
partition's combining cache into a count bank, and the bank pipeline itself.
Both are checked with Rumur before the bank RTL is written. ``make model``
runs them and ``make model-broken`` runs the deliberately broken variants,
which must all fail. Neither target runs in CI. Outputs go to ``build/model``.

Eviction path (``model/evict_path.m``)
--------------------------------------

The model holds one partition and one bank. The combining cache is a source
that writes numbered records into the eviction queue in order. The queue's
write side (W, on ``clk_trc``) and read side (R, on the partition's gated
``clk_prof``) run the flush handshake, and R sends records against credits
into the ingress buffer of the top. The arbiter grant pops the ingress head
into the bank input register, and the bank counts the record on the next
edge.

Every crossing signal (``wptr_gray``, ``w_req``, ``w_ack``, ``rptr_gray``,
``r_flush``, and the copies of ``ev_wptr_gray`` and ``ev_flush`` that the
activity logic uses) goes through a synchronizer modelled as a register that
may or may not take the source value on each edge of its own clock. As in the
RTL, the activity logic's copies are cleared by ``rst_prof_n`` and the five
handshake and pointer synchronizers have no reset. The two
clocks step in any order. The partition gate and the bank pair gate use the
enables of the specification, evaluated from the state before each edge. A
gated region takes no step while its gate is closed. Either reset can be
asserted at any step, twice in all. It acts on the edges of its own clock
and is released on any of those edges.

Sizes
~~~~~

======================== ============ =================================
item                     design       model
======================== ============ =================================
queue slots              16           2
Gray pointer range       32           4 (wraps after 4 writes)
ingress depth, credits   6            2
records                  unbounded    5, numbered in write order
resets                   unbounded    2, of either domain
partitions, banks        8, 8         1, 1
======================== ============ =================================

Checks
~~~~~~

A reset may lose exactly these records:

* the records still in the queue when W clears its write pointer, which it
  does only on entering ACK;
* a record overwritten by W while R is in FLUSH, because R's pointer has
  already been cleared;
* the records past the queue (``ev_record``, the ingress input register,
  the ingress buffer and the bank input register) at an edge of
  ``clk_prof`` with ``rst_prof_n`` asserted.

Every other record must be counted once. The model checks:

* every written record is, at every step, in exactly one of three places:
  counted, still on its way (in one location only), or in the lost set above;
* the bank counts records in write order and never counts one twice;
* credits plus records and credit pulses in flight always equal the ingress
  depth, so credits never exceed it and never leak;
* a closed partition gate leaves nothing past the queue and no credit in
  flight, and a closed bank pair gate leaves nothing to grant or count;
* from every state, with both clocks running, a state can be reached in
  which every record is counted or lost, nothing is in flight, the credits
  equal the depth and both sides run (a liveness property).

A message that a state does not expect is an assertion: R seeing ``w_ack``
while in RUN, R reading a slot that holds no record, W writing over an
unread record outside a flush, a record reaching a full ingress buffer, a
credit above the depth, and a grant of an ingress head while the
partition's clock is stopped.

Decisions
~~~~~~~~~

We had to settle these while writing the model:

* R does not read in the cycle in which it leaves RUN.
* The credit counter and the ingress buffer are reset only by
  ``rst_prof_n``. A flush caused by ``rst_trc_n`` leaves credits alone,
  because the records already past the queue still reach the bank.
* The model applies ``rst_prof_n`` to the whole ``clk_prof`` domain on one
  edge with every gate open, so the four cycles of gate hold after release
  are not modelled.
* The model starts from a clean state with both sides in RUN. An unknown
  state at power-up is handled in the RTL by the form of the reset: W in
  reset keeps ACK only when its flag is set and otherwise enters REQ, and R
  keeps WAIT only when both its flag and ``w_ack`` are set and otherwise
  enters FLUSH. A four-state simulation therefore leaves reset in REQ and
  FLUSH.
* The activity logic compares its synchronized write pointer with R's read
  pointer register itself. The real ``ev_rptr_gray`` output is one register
  later, which only keeps the gate open one cycle longer.
* Synchronizer samples are clean values. A pointer changes in more than one
  bit only when it is cleared, and by then the receiver either ignores it
  (R in FLUSH waits for zero, and a partial value is never zero) or only
  writes records that the flush discards anyway (W in RUN after R's reset).
* R may rest in WAIT with its gate closed after a flush, because no enable
  term covers it. It finishes the handshake on the first edges after the
  next write or request opens the gate. The liveness property accepts WAIT
  for this reason.

Handshake rules
~~~~~~~~~~~~~~~

The handshake as first written failed three times in the model, and the
RTL's first version failed twice more. A sixth trace shows why WAIT ends on
``w_ack`` alone: the first-written WAIT, which also waited for ``w_req`` to
fall, deadlocks when variant 8 checks it by itself. These are the rules that
both the model and the RTL now implement.

========= ========================================= ==========================================
side      transition                                condition
========= ========================================= ==========================================
W         RUN to ACK                                ``r_flush`` seen high
W         RUN or REQ to REQ                         own reset
W         REQ to ACK                                ``r_flush`` seen high, own reset released
W         ACK to RUN                                own reset released, ``r_flush`` seen low,
                                                    read pointer seen as zero
R         RUN or FLUSH to FLUSH                     own reset
R         WAIT to FLUSH                             own reset and ``w_ack`` seen low
R         RUN to FLUSH                              ``w_req`` seen high
R         FLUSH to WAIT                             own reset released, ``w_ack`` seen high,
                                                    ``w_req`` seen low, write pointer seen as zero
R         WAIT to RUN                               ``w_ack`` seen low
========= ========================================= ==========================================

W makes no writes outside RUN. It holds its write pointer in REQ, clears it
on entering ACK and keeps it at zero throughout ACK. Its own reset does not
end ACK, which waits for the release. R reads only in RUN, never in the
cycle in which it sees ``w_req``, and its read pointer is zero from its
reset or the FLUSH entry until it runs again. ``w_req`` is ignored in WAIT
and taken from RUN on the next edge. That rule matters when W goes from ACK
through RUN back to REQ while R waits with its gated clock stopped: R then
sees ``w_ack`` low and ``w_req`` high together, and a WAIT that also waited
for ``w_req`` to fall would never end.

The synchronizers of ``wptr_gray``, ``w_req``, ``w_ack``, ``rptr_gray`` and
``r_flush`` take no reset from the receiving side. This is the one exception
to the rule that every control flop has a reset. Their copies
are unknown for two edges after power-up, and the states above wait for
known values.

The counterexamples, each kept as a trace in ``tests/cases``:

``model_evict_wptr_clear_in_req.txt``
  W clears its pointer in REQ (the first rule). A trace reset arrives with
  one record in the queue, R still runs and sees the write pointer at zero
  before it sees ``w_req``. It reads a slot that the flush has emptied, and
  its read pointer is then ahead of the write pointer. This is the failure
  of the design review's case R2 in a new form. The testbench must reset
  the trace side while R is streaming, with ``clk_prof`` faster than
  ``clk_trc``, and check exact totals.

``model_evict_flush_rounds_overlap.txt``
  R as first written. ``rst_prof_n`` completes a flush up to WAIT, and a
  second ``rst_prof_n`` sends R back to FLUSH before W has seen
  ``r_flush`` fall. W leaves ACK on the short low level, R takes the old
  ``w_ack`` as the answer to its new flush, and W then enters ACK a second
  time and clears the queue while R runs. The testbench must pulse
  ``rst_prof_n`` twice, with the second pulse starting a few ``clk_prof``
  cycles after the first ends and ``clk_trc`` slower than ``clk_prof``.

``model_evict_sync_reset.txt``
  The crossing synchronizers are reset by their own side. W is in ACK when
  ``rst_trc_n`` arrives, its copy of ``r_flush`` is reset to zero, and
  after release W reads that as the end of R's flush and returns to RUN
  while R is still in FLUSH. The testbench must assert ``rst_trc_n`` while
  the queue is in ACK after a profiler reset.

``model_evict_trace_reset_in_ack.txt``
  W's own reset forces REQ from ACK. R is in FLUSH after ``rst_prof_n`` and
  W in ACK when ``rst_trc_n`` arrives. W drops ``w_ack`` for a few edges and
  raises it again, R sees the old ``w_ack`` with ``w_req`` still low and
  enters WAIT, sees the short low and runs, and then meets the new
  ``w_ack``. The testbench must assert ``rst_trc_n`` while the queue is in
  ACK, with ``clk_trc`` faster than ``clk_prof``.

``model_evict_stale_request_in_wait.txt``
  R leaves FLUSH without looking at ``w_req`` and answers a ``w_req`` seen
  in WAIT with a new flush. After one trace reset R sees ``w_ack`` before
  the old ``w_req`` has fallen in its synchronizer, takes that ``w_req`` as
  a new request, and starts a second round that W has not asked for. The
  testbench must reset the trace side once with ``clk_prof`` much faster
  than ``clk_trc``.

``model_evict_wait_deadlock.txt``
  WAIT ends only when ``w_ack`` and ``w_req`` are both seen low. A second
  trace reset arrives just after W has left ACK, so R sees ``w_ack`` low
  and ``w_req`` high in one sample, and both sides wait for each other.
  The model reports it as a failure of the liveness property. The
  testbench must pulse ``rst_trc_n`` twice, the second pulse starting a
  few trace cycles after the first handshake ends, with the partition
  gate closed between them.

Variants
~~~~~~~~

The model has a ``VARIANT`` constant. ``make model-broken`` sets it and
expects a failure:

======= ================================================= ==========================================
variant change                                            result
======= ================================================= ==========================================
1       W clears its pointer in REQ                       read of an empty slot
2       R states as first written                         ``w_ack`` seen in RUN
3       R leaves FLUSH without ``w_ack``                  ``w_ack`` seen in RUN
4       partition gate enable without the ingress term    gate closed with records in the ingress
5       synchronizers reset by the receiving side         ``w_ack`` seen in RUN
6       W's own reset forces REQ from ACK                 ``w_ack`` seen in RUN
7       R answers ``w_req`` in WAIT with a new flush      ``w_ack`` seen in RUN
8       WAIT ends only with ``w_req`` and ``w_ack`` low   the path can no longer drain (liveness)
======= ================================================= ==========================================

Bank pipeline (``model/bank_pipe.m``)
-------------------------------------

The model is one bank, one ``clk_prof`` edge per step. Each step can bring
one update (any set, tag and amount) and a sweep tick, or a reset. In a
step without an update the walker settles an owed set. The model lets it
pick any owed set, which covers the round robin. A reference table applies
each operation atomically, in order, and halves every count at each tick.

The model has four stages, one more than the RTL (*Quiraing-HPP
specification*, section Count banks). Stage names in this section are the
model's:

===== ======================================================================= =========
stage work in the model                                                       RTL stage
===== ======================================================================= =========
B0    input register, from the arbiter or the walker                          B0
B1    read address register. The macro samples the address at the end of B1.  B0
B2    read data out, forwarding, shift by the owed count, tag compare and     B1
      add, victim choice. The owed count of the set is read and cleared here.
B3    write register. The write lands at the end of B3.                       B2
===== ======================================================================= =========

An operation in B2 forwards from B3 when B3 holds the same set, and
otherwise from the write that landed at the edge that started B2, which a
fifth register keeps for one cycle. That write has not landed for the read
in B2, because the macro returns the old word when a read and a write meet
at one edge. An update is ordered against ticks by its B2 cycle: a tick in
that cycle halves the result after the add, and the owed count of the set
becomes one.

In the RTL (``rtl/top/top_bank.sv``) the macros take the read address
straight from the input register, so its B0 does the work of the model's B0
and B1, and the fifth register is ``b3_word``. The RTL also reads and clears
the owed count in B0 (``top_bank_owed.sv``) and carries it to the compare in
a register, so an update there is ordered against ticks by its B0 cycle. In
both, an operation's owed count holds the ticks since the operation before
it on the same set read and cleared it, and its word is that operation's
result. The model does not contain the RTL's register that carries the owed
count from B0 to B1.

The sizes are cut to a single way per set:

============== ============ ===================================
item           design       model
============== ============ ===================================
sets           128          2
ways           4            1
tags           20 bits      2 (symmetric)
count          12 bits      2 bits, saturating at 3
owed count     saturates 12 saturates at 2
update amounts 1 to 255     1 and 2
============== ============ ===================================

The count width and the owed saturation are cut together, so a saturated
owed count still empties every way, as in the design.

Checks
~~~~~~

* The result of every operation in B2 equals the reference line after the
  same operation.
* For every set, at every step, the line that a read would see (B3 if it
  holds the set, otherwise the macro), shifted by the owed count, equals
  the reference.
* A reset sets every owed count to the maximum and must leave a table
  that reads empty, from power-up with every count at its maximum and from
  any later state.
* An update is accepted on every edge and no step stalls, so the checks
  hold at one update retired per cycle.

Variants:

======= ================================================== =================================
variant change                                             result
======= ================================================== =================================
1       no forwarding from the write that landed at the    B2 result differs
        read edge
2       a tick in the cycle that clears the owed count     table differs
        is lost
3       reset clears the owed counts                       table differs at power-up
======= ================================================== =================================

Variant 1 shows why the fifth register is needed. An update and a walker
settle for the same set follow each other with one cycle between them.
The update's write lands at the edge at which the settle reads, the macro
returns the old word, and the settle writes the stale count back. The trace
is ``tests/cases/model_bank_landed_forward.txt``. The testbench must send
two operations to one set two cycles apart, both as two updates and as an
update followed by a walker settle.

Results
-------

Both models run with 4 threads and the C compiled with ``-O2 -mcx16``
(``make model``). The model files last changed at b8c83dc, which left
``bank_pipe.m`` as it was at cedc9e0.

=========== =========== ============= ====== ========= ==========================
model       states      rules fired   time   result    run
=========== =========== ============= ====== ========= ==========================
evict_path  413,825     14,585,593    61 s   no error  ``make model`` at b8c83dc
bank_pipe   2,146,535   64,378,071    79 s   no error  ``make model`` at cedc9e0
=========== =========== ============= ====== ========= ==========================

The times include the liveness proof of the eviction model. In
``make model-broken`` at cedc9e0 every variant then present (1 to 5 of the
eviction model, 1 to 3 of the bank model) failed in under a second. The times of variants 6 to 8, added at
b8c83dc, were not recorded. With 4 threads the number of states explored
before the failure changes from run to run, so it is not given.

Left out
--------

Larger models did not finish in five minutes and were cut down to the sizes
above. In trials made while the models of cedc9e0 were written, with their
sizes raised, the eviction model with four queue slots, 3-bit pointers and
nine records had passed 9 million states per thread when it was stopped
after 15 minutes. The bank model with 4 ways, 5 tags and 4-bit counts passed
155 million states per thread in 10 minutes, and still more than 24 million
in five minutes with 2 ways and 3 tags. These trials have no make target.
So the following are not checked here and fall to the testbench:

* victim choice among several ways (the lowest count, lowest way on ties);
* count saturation at 4095 and the drop of a spill;
* arbitration between partitions, and the candidate chain and tracker;
* the combining cache itself, the drop counter and ``st_drained``;
* the gate hold after ``rst_prof_n`` and the one-cycle lag of
  ``ev_rptr_gray``;
* synchronizer latency, which the model leaves unbounded, so throughput is
  not measured;
* a random state at power-up, which the model does not start from.
