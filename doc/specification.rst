===========================
Quiraing-HPP specification
===========================

Quiraing-HPP counts the hot paths of the eight cores in one cluster. Each core
retires up to four branches per trace cycle into its own trace partition. The
partition rebuilds path signatures, hashes each one to a key and merges
repeats in a small combining cache. Evictions from that cache cross into the
profiler clock through an asynchronous queue and are added into a shared
count table of eight SRAM banks in the top. The counts decay by periodic
halving, and a top-k tracker follows the hottest entries and exports them to
the cluster trace funnel.

The block is built for ASAP7 at 1.2 GHz (833 ps) and signed off at SS, 0.63 V,
100 C with 5% OCV, with hold also checked at FF. What is seen at the ports and
registers is given in *Quiraing-HPP interface*, and the clock tree in
*clk_prof trunk plan*. Figures marked as estimates are first estimates from
the plan and are replaced by measured figures as the layout matures.


Levels and instances
====================

+-----------------+--------------+----------------------------+----------+-------------------------------+-------------------------+-----------------------------+
| Level           | Module       | Instances                  | Routing  | Size (estimate)               | Placed cells (run)      | Routed cells (run)          |
+=================+==============+============================+==========+===============================+=========================+=============================+
| Trace partition | ``hpp_part`` | ``u_part0`` .. ``u_part7`` | M1 to M6 | 35,000 cells                  | 36,744 (P2)             | 41,348 (P7)                 |
+-----------------+--------------+----------------------------+----------+-------------------------------+-------------------------+-----------------------------+
| Top             | ``hpp_top``  | one                        | M1 to M7 | 30,000 cells of its own logic | 97,585 (T5)             | 136,947 of its own (T27)    |
+-----------------+--------------+----------------------------+----------+-------------------------------+-------------------------+-----------------------------+

The eight partitions are one hardened layout placed eight times. Partition k
serves core k. Partitions 0 to 3 sit on the north edge in orientation R0 and
partitions 4 to 7 on the south edge mirrored about the x axis (MX), so each
retire port faces its core. The hand-off covers nine level instances made from
two layouts.

The partition has one sizing parameter, ``CC_ENTRIES``, the number of
combining-cache entries, with an accepted range of 16 to 64. Its default is
32. The first estimate was 48, but the sizing runs recorded in *Partition
sizing: CC_ENTRIES* placed 50,417 cells at 48 entries (run S48), 44% over the
35,000-cell estimate and 45.5 ps short of the clock on the cache update. At 32
entries the partition placed 35,455 cells with +13.9 ps of setup slack (run
S32), the nearest of the sizes tried to the estimate. The top does not
override the parameter, so the hardened partition always has the module's
default.

Cells and area by unit
----------------------

The tables count the standard cells of each RTL unit and their area in the
synthesized netlist and in the routed one, from ``make unit-cells`` on the
final layouts, P7 and T27. Registers and the cells that the RTL names count
to the unit in their name. Synthesis leaves the other cells unnamed, and so
does the layout with its buffers, so each of these counts to the unit whose
registers its output reaches first, or whose registers drive it where its
output reaches only ports. Cells that drive only clock pins form the clock
tree row. Areas are in um2. The register files and the partitions are
macros, and no row counts them.

Partition, ``CC_ENTRIES`` at 32:

====================================== ====== =========== =========== =========== ===========
unit                                   copies synthesized synthesized routed      routed
                                              cells       area        cells       area
====================================== ====== =========== =========== =========== ===========
``u_comb_cache``                       1      22,695      2,926.9     28,538      3,771.9
``u_evict_fifo``                       1      4,813       774.0       5,539       925.8
``g_hash[*].u_hash``                   4      1,746       325.8       2,188       421.3
``u_sig_builder``                      1      1,152       186.8       1,247       219.4
``u_evict_read``                       1      1,021       141.7       1,182       161.9
``u_status``                           1      230         29.6        261         35.0
``u_retire_in``                        1      216         62.6        1,020       139.7
reset and enable synchronizers         2      7           1.3         13          2.1
clock tree                             \-     0           0           152         30.4
taps and end caps                      \-     0           0           1,207       35.2
between ports only                     \-     2           0.2         1           0.1
total                                  \-     31,882      4,448.8     41,348      5,742.8
====================================== ====== =========== =========== =========== ===========

The combining cache is 71% of the partition. Its 2,779 registers are the
entries' start signatures, keys and counts, about 710 synthesized cells an
entry, so a partition at another ``CC_ENTRIES`` can be sized from that. The
retire input grows from 216 to 1,020 cells in the layout, mostly hold buffers,
because its registers sit at the retire edge next to the top's.

Top:

====================================== ====== =========== =========== =========== ===========
unit                                   copies synthesized synthesized routed      routed
                                              cells       area        cells       area
====================================== ====== =========== =========== =========== ===========
``g_bank[*].u_bank`` without the owed  8      25,460      3,457.2     34,783      4,560.2
counts
``g_bank[*].u_bank.u_owed``            8      23,110      2,870.0     28,340      3,592.0
``g_ingress[*].u_ingress``             8      15,750      2,344.2     22,112      3,245.0
``u_topk``                             1      7,316       1,032.3     9,030       1,310.6
``u_export``                           1      5,634       781.7       7,248       1,029.8
``u_retire0`` .. ``u_retire7``         8      2,976       495.3       7,908       1,036.9
``u_activity``                         1      2,836       473.7       4,502       682.1
``u_axil``                             1      1,737       245.7       4,113       476.5
``g_chain[*].u_stage``                 4      1,608       248.8       3,027       427.3
``g_bank[*].u_arb``                    8      340         42.2        488         59.6
``u_sweep``                            1      122         16.7        500         50.2
clock divider, trunk gates, reset      18     41          7.9         101         14.2
synchronizers and own registers
clock tree                             \-     0           0           1,042       283.6
taps and end caps                      \-     0           0           13,461      392.5
between ports and macro pins only      \-     37          2.7         292         23.9
total                                  \-     86,967      12,018.4    136,947     17,184.5
====================================== ====== =========== =========== =========== ===========

The top's own logic is 86,967 synthesized cells against the estimate of
30,000, which was made before the decay and the ingress buffers were sized.
Two kinds of register make most of the difference. The owed-halvings counts
are 4 bits for each of the 128 sets of a bank, 4,096 registers in all, and
their own row holds about 2,890 synthesized cells a bank. Their 128-to-1 read
muxes feed bank registers, so the bank row counts them. The ingress buffers
hold five 80-bit records a core (``BUFFER_DEPTH``), 3,200 registers in all,
which is most of the ingress row. A derivative
can scale the bank and owed rows with its sets, the ingress row with its
buffer depth and the retire row with its cores.

In the layout of T27 the top grows by 57% in cells and 43% in area. The
retire ports grow 2.7 times, mostly in hold buffers, because an input that
may change at the clock edge (minimum delay 0) reaches registers whose clock
arrives 234 to 252 ps after it at SS (``make clock-report`` on T27). The
partition's retire input grows 4.7 times in P7 for the same reason. In T27
the AXI4-Lite slave gains about 2,380 repair buffers, and the repair on the
global routes inserts 14,545 buffers over the whole top (route log of T27,
*Quiraing-HPP integration*, section Known weaknesses).


Clocks
======

+-----------------+----------------------------------+---------+-------------------------------------------+
| Clock           | Source                           | Period  | Logic                                     |
+=================+==================================+=========+===========================================+
| ``clk_prof``    | top port, cluster PLL            | 833 ps  | queue read sides, crossbar, banks, sweep, |
|                 |                                  |         | tracker, export, activity logic           |
+-----------------+----------------------------------+---------+-------------------------------------------+
| ``clk_cfg``     | ``clk_prof`` divided by 2 at the | 1666 ps | AXI4-Lite slave, configuration registers  |
|                 | clock root (``hpp_clk_div2``)    |         |                                           |
+-----------------+----------------------------------+---------+-------------------------------------------+
| ``clk_trc0`` .. | top ports, one per core          | 833 ps  | partition k's trace side and the top's    |
| ``clk_trc7``    |                                  | at most | retire port registers for core k          |
+-----------------+----------------------------------+---------+-------------------------------------------+
| shift clock     | every clock port in scan shift   | 5 ns    | scan chains                               |
+-----------------+----------------------------------+---------+-------------------------------------------+

``clk_cfg`` is synchronous to ``clk_prof``. The ``clk_trc`` clocks are
asynchronous to everything else because each core scales its own frequency,
and a core may stop its clock altogether. Uncertainty is 25 ps for setup and
8 ps for hold in both modes.

The divider is a toggle flop clocked at the root of the ``clk_prof`` tree,
ahead of the taps. It drives nothing but its own toggle and the ``clk_cfg``
tree, which keeps ``clk_cfg`` inside its 450 ps insertion limit. In scan
shift a bypass mux replaces the divided clock with ``clk_prof``.

The top port ``cfg_phase`` lets a neighbour on ``clk_prof`` line up with the
AXI4-Lite port. It is a registered output, high in each ``clk_prof`` cycle
that a ``clk_cfg`` rising edge starts. A neighbour therefore knows that a
``clk_prof`` edge was also a ``clk_cfg`` edge when ``cfg_phase`` is high in
the cycle after it. The divider and the ``cfg_phase`` flop are reset only
while ``rst_prof_n`` and ``rst_cfg_n`` are both asserted, so a reset of the
profiler alone never stops or shortens ``clk_cfg``.

At the partition boundary the clocks are ``clk_trc`` and ``clk_prof``. The
partition's ``clk_prof`` has already passed the top's trunk gate for that
partition, and the partition has no clock gate of its own.


Modes
=====

There are two modes, ``func`` and ``shift``. In ``shift`` both ``test_mode``
and ``scan_en`` are 1, the clock gates are open through its test enable, and
``clk_cfg`` is taken from ``clk_prof`` by the divider's bypass mux. All
targets apply to ``func``. In ``shift`` only the scan paths at 5 ns matter.


Resets
======

The reset ports are active low. A reset is asserted asynchronously at the
port and released synchronously by a reset synchronizer (``hpp_reset_sync``)
on the clock of its domain. The functional flops take the synchronized reset
as a synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. There are two exceptions. The ``clk_cfg`` reset synchronizer and the 20
slave flops that the ports and the trace clocks see clear asynchronously on
``rst_cfg_n``, because ``clk_cfg`` is stopped in a joint reset, and they stay
out of scan. The five synchronizers that carry the eviction queue's pointers
and handshake levels across the clocks take no reset at all, for the reason
given in *Eviction queue flush handshake*.

+------------------------+-----------------------------------------------------------------+
| Port                   | Synchronizer and use                                            |
+========================+=================================================================+
| ``rst_prof_n``         | One synchronizer on the ungated ``clk_prof`` in the top. Its    |
|                        | output resets the top's ``clk_prof`` logic and drives every     |
|                        | partition's ``rst_prof_n`` port, so the partitions see a reset  |
|                        | that is already synchronous and do not synchronize it again.    |
+------------------------+-----------------------------------------------------------------+
| ``rst_cfg_n``          | Synchronizer on ``clk_cfg`` for the AXI4-Lite slave and the     |
|                        | configuration registers. Its two flops clear asynchronously on  |
|                        | the port, and so do the slave's ready and valid outputs, the    |
|                        | partition enables and the drop acknowledges, because            |
|                        | ``clk_cfg`` can be stopped. These 22 flops have no scan cell.   |
+------------------------+-----------------------------------------------------------------+
| ``rst_trc0_n`` ..      | Passed unchanged to partition k's ``rst_trc_n``, which          |
| ``rst_trc7_n``         | synchronizes it on ``clk_trc``. The top's retire port registers |
|                        | for core k have their own synchronizer on ``clk_trcK``.         |
+------------------------+-----------------------------------------------------------------+
| ``rst_prof_n`` and     | The divider and ``cfg_phase`` are reset by a synchronizer on    |
| ``rst_cfg_n`` together | ``clk_prof`` of the two ports ORed, so only while both are low. |
|                        | A second synchronizer stage delays that reset and is added to   |
|                        | the ``clk_prof`` and ``clk_cfg`` resets, so both domains stay   |
|                        | in reset until ``clk_cfg`` runs again.                          |
+------------------------+-----------------------------------------------------------------+

A trunk gate is held open while its region's reset is asserted and for 4
``clk_prof`` cycles after it is released, so that the gated flops clock their
synchronous reset.

Effect of each reset
--------------------

``rst_trcK_n`` alone resets partition k's trace side. The top's retire
registers for core k, the open path, the hash pipeline, the combining-cache
entries and the drop counter are cleared. Cache entries are lost, not evicted.
The eviction queue is emptied through the flush handshake described below.
Lanes presented during the reset, and until the write side of the queue is
running again, are ignored and are not counted as drops. ``rtK_drop`` is 0
during the reset. Records that had already been sent on ``ev_record`` reach
the banks and are counted. The credits and the ingress buffer are not touched.

``rst_prof_n`` alone resets the whole ``clk_prof`` domain apart from the
queues' crossing synchronizers. That covers the read side of each queue (it is
emptied through the flush handshake), the credits, the ingress buffers, the
arbiters, the bank pipelines, the sweep
timer, the tracker and the export. The count table is emptied, because the
reset sets every owed-halvings count to 12 and the first operation on a set
then shifts all four counts to zero. A snapshot being exported is abandoned
and ``exp_valid`` falls. ``clk_cfg`` keeps running, the configuration
registers keep their values and the combining caches keep their entries.
Records lost in flight are not counted anywhere.

``rst_cfg_n`` alone resets the AXI4-Lite slave and the configuration
registers. The enables return to 0 at once, so each partition stops taking
input and drains its cache into the queue, and those records still reach the
banks. An enable that its partition had not shown yet rises again after the
reset until the partition shows it, because the partition may hold it in its
synchronizer. The partitions keep hashing with the seed they had until every
one of them is disabled and drained, and only then take the reset
``HASH_SEED``, so no path taken before the enables fell is counted under
another key. The
AXI4-Lite ready and valid outputs are 0 from the moment the port is asserted.
The ``EXPORT`` and ``PERF_SNAP`` requests are reset with the ``clk_prof``
logic and not here, so this reset starts no snapshot and no counter copy.
The ``DROPS_k`` registers read 0 until the next snapshot of the partition's
drop counter arrives, which ``rst_cfg_n`` does not reset.

``rst_prof_n`` and ``rst_cfg_n`` together also reset the divider, which then
holds ``clk_cfg`` low from the second ``clk_prof`` edge after both are
asserted until one of them is released. The flops that the ports and the
trace clocks see have already cleared on ``rst_cfg_n``, since they need no
clock for it. The rest of the slave may not see a ``clk_cfg`` edge in the
reset, so both domains are held in reset by the delayed divider reset until
about 4 ``clk_prof`` cycles after the later of the two releases. The slave
takes its reset at the first ``clk_cfg`` edge after the clock restarts,
before the ``clk_prof`` logic can read its registers, so nothing from before
the reset acts after it. While ``clk_cfg`` is held low no AXI4-Lite transfer
can take place, because a transfer needs a ``clk_cfg`` edge, and
``cfg_phase`` stays low.

Minimum lengths
---------------

+----------------+------------------------+--------------------------------------------------+
| Port           | Minimum assertion      | What it must cover                               |
+================+========================+==================================================+
| ``rst_prof_n`` | 16 ``clk_prof`` cycles | synchronizer, the trunk gates opening, the       |
|                |                        | partitions' reset register, with margin          |
+----------------+------------------------+--------------------------------------------------+
| ``rst_cfg_n``  | 8 ``clk_cfg`` cycles   | synchronizer and the configuration registers     |
+----------------+------------------------+--------------------------------------------------+
| ``rst_trcK_n`` | 16 ``clk_trcK`` cycles | the top's and the partition's synchronizers, the |
|                |                        | four-stage trace pipeline, with margin           |
+----------------+------------------------+--------------------------------------------------+

In a joint reset ``clk_cfg`` is stopped, so those 8 cycles may never come.
The asynchronous clear covers the flops seen outside the slave, and the
delayed divider reset holds the rest in reset for its first ``clk_cfg``
cycles after the restart instead. The flush handshake does
not have to finish within the reset. It completes after release on its own,
with both clocks running.

After a reset is released, a port may be driven in the very first cycle. No
port accepts a transfer while the logic behind it is in reset. The AXI4-Lite
and export ports hold their ready and valid outputs low until their logic is
out of reset, so a transfer offered early simply waits. This holds for the
AXI4-Lite port in every order of release of a joint reset, and from power-up. The retire port has no
ready signal. Its lanes are ignored, and not counted as drops, until the
partition's write side is running again. With both clocks running this takes
at most 32 ``clk_trcK`` cycles plus 32 ``clk_prof`` cycles after the port
rises (a bound with margin, not a measured figure).


Eviction queue flush handshake
==============================

Each partition's queue has a write side W on ``clk_trc`` and a read side R on
``clk_prof``. Either side may be reset alone, and the other side's clock may
be stopped. Queue state is only ever cleared by each side's own synchronous
logic. When one side is reset, the two sides agree through a handshake that
both pointers are zero before either runs again. The rules below are those
that the eviction path model proves (see *Protocol models*).

Between the sides run the two Gray pointers and three handshake levels. Each
crosses through a two-flop synchronizer (``hpp_sync2``) on the receiving
clock:

+--------------------+------+-----------------------------------------------+
| Signal             | From | Meaning                                       |
+====================+======+===============================================+
| ``wptr_gray[4:0]`` | W    | write pointer                                 |
+--------------------+------+-----------------------------------------------+
| ``w_req``          | W    | W has been reset and asks R to flush          |
+--------------------+------+-----------------------------------------------+
| ``w_ack``          | W    | W has cleared its pointer and waits for R     |
+--------------------+------+-----------------------------------------------+
| ``rptr_gray[4:0]`` | R    | read pointer                                  |
+--------------------+------+-----------------------------------------------+
| ``r_flush``        | R    | R has stopped reading and cleared its pointer |
+--------------------+------+-----------------------------------------------+

These five synchronizers have their reset input tied off, although every
other control flop takes a reset. A copy that the receiving
side's reset cleared would invent a level that the sending side never drove.
For example, W waiting in ACK and hit by ``rst_trc_n`` would read its cleared
copy of ``r_flush`` as the end of R's flush and return to RUN while R is still
flushing. The copies are unknown for two edges after power-up, and every
state below waits for known values. The top's activity logic keeps its own
copies of ``ev_wptr_gray`` and ``ev_flush``, and those are reset by
``rst_prof_n`` as usual.

Every level is held until the other side has seen it, so no step can be
missed at any ratio of the two clocks.

Write side
----------

+-------+-----------------------------+---------------------------------------------+-------+
| State | Outputs and actions         | Leaves when                                 | Goes  |
|       |                             |                                             | to    |
+=======+=============================+=============================================+=======+
| RUN   | writes when a slot is free  | own reset asserted                          | REQ   |
|       |                             +---------------------------------------------+-------+
|       |                             | ``r_flush`` seen high, own reset released   | ACK   |
+-------+-----------------------------+---------------------------------------------+-------+
| REQ   | ``w_req`` = 1, no writes,   | own reset released and ``r_flush`` seen     | ACK   |
|       | pointer held                | high                                        |       |
+-------+-----------------------------+---------------------------------------------+-------+
| ACK   | ``w_ack`` = 1, no writes,   | own reset released, ``r_flush`` seen low    | RUN   |
|       | pointer cleared on entry    | and the read pointer seen as 0              |       |
|       | and held at 0               |                                             |       |
+-------+-----------------------------+---------------------------------------------+-------+

W's own reset sends RUN and REQ to REQ, and W stays in REQ while the reset is
asserted. The reset does not end ACK, which waits for the release, so a round
of the handshake is never restarted while R can still take the old ``w_ack``
as its answer. W holds its pointer in REQ because R may still be in RUN
there, and a pointer cleared then would reach R as a jump of several Gray
bits before ``w_req`` does, so R would read emptied slots. In ACK, R is known
to have stopped. The reset is written so that an unknown state after
power-up resolves to REQ in a four-state simulation.

Read side
---------

+-------+-----------------------------+---------------------------------------------+-------+
| State | Outputs and actions         | Leaves when                                 | Goes  |
|       |                             |                                             | to    |
+=======+=============================+=============================================+=======+
| RUN   | reads when the queue is not | own reset asserted, or ``w_req`` seen high  | FLUSH |
|       | empty, a credit is left and |                                             |       |
|       | ``w_req`` is seen low       |                                             |       |
+-------+-----------------------------+---------------------------------------------+-------+
| FLUSH | ``r_flush`` = 1, no reads,  | own reset released, ``w_ack`` seen high,    | WAIT  |
|       | pointer cleared on entry    | ``w_req`` seen low and the write pointer    |       |
|       | and held at 0               | seen as 0                                   |       |
+-------+-----------------------------+---------------------------------------------+-------+
| WAIT  | ``r_flush`` = 0, no reads,  | ``w_ack`` seen low                          | RUN   |
|       | pointer held at 0           +---------------------------------------------+-------+
|       |                             | own reset asserted and ``w_ack`` seen low   | FLUSH |
+-------+-----------------------------+---------------------------------------------+-------+

R makes no read in the cycle in which it leaves RUN. Its own reset also
clears the read pointer, sets the credits to 6 and clears ``ev_valid``. In
WAIT the reset leaves the state alone while R still sees ``w_ack`` high,
because a new flush started then would take the old ``w_ack`` as its answer,
and W would later clear the queue a second time while R runs. R also ignores ``w_req``
in WAIT and takes it from RUN on the next edge. Otherwise a W that leaves
ACK, runs briefly and is reset again between two of R's samples would show
R ``w_ack`` low and ``w_req`` high in one sample, and a WAIT that also
waited for ``w_req`` to fall would never end. That needs ``clk_prof`` slower
than ``clk_trcK``. At equal periods the top's copy of ``ev_flush`` keeps R's
gate open for two edges after W leaves ACK, and one of them samples W in
RUN.

Take a reset of ``rst_trc3_n`` alone while partition 3 holds write pointer 9
and read pointer 5. W goes to REQ, raises ``w_req`` and keeps its pointer at
9. R sees ``w_req``, goes to FLUSH, clears its pointer and raises
``r_flush``. Once its reset is released and it sees ``r_flush``, W enters
ACK, clears its pointer and raises ``w_ack``. R sees ``w_ack`` high,
``w_req`` low and a zero write pointer, moves to WAIT and drops ``r_flush``.
W sees ``r_flush`` low and a zero read pointer and returns to RUN, and R
follows when it sees ``w_ack`` low. Records 5 to 8 are lost and are not
counted. A reset of ``rst_prof_n`` alone starts from R's side. R goes to
FLUSH at once, and W, which sees ``r_flush`` while in RUN, goes straight to
ACK.

While W is in REQ or ACK the trace side takes no retire input, as in reset,
and these lanes are not counted as drops. The cache is cleared only by W's
own reset. A flush that R alone started therefore empties the queue but keeps
the cache entries. The lanes already in the trace pipeline finish, and any
eviction or spill among them that needs the queue while W is in ACK is
dropped and counted.

Lost and kept records
---------------------

A reset may lose exactly these records:

* the records still in the queue when W enters ACK and clears its pointer;
* an unread record that W overwrites while R is in FLUSH, because R's
  pointer is already cleared and W's slot test, until W sees ``r_flush``,
  counts slots as free that are not;
* the records past the queue (on ``ev_record``, in the ingress input
  register, in the ingress buffer or in the bank's input register) at a
  ``clk_prof`` edge at which ``rst_prof_n`` is asserted.

None of these is counted as a drop. Every other record is added to its bank
exactly once, and the records of one partition are added in the order in
which they were written. The credits and the ingress buffers are reset only
by ``rst_prof_n``. A flush caused by ``rst_trc_n`` leaves them alone, because
the records already past the queue still reach the bank and return their
credits.

Gating and stopped clocks
-------------------------

The partition output ``ev_flush`` is high while W is not in RUN, and the top
keeps the partition's trunk gate open while it sees ``ev_flush``. Once W is
back in RUN with the queue empty, nothing holds the gate open, so R can come
to rest in WAIT with its clock stopped. It finishes the handshake in the
first cycles after the next write or request opens the gate, which delays
that first record by a few cycles and is not otherwise visible. A stopped
``clk_trc`` stalls only its own partition's read side, and only after a reset
of ``rst_prof_n``, until ``clk_trc`` runs again.

A partition whose ``clk_trc`` is stopped keeps its cache entries. It drains,
and ``STATUS[K]`` can show it drained, only once the clock runs again, so a
new ``HASH_SEED`` reaches the partitions only then. An enable raised while
the clock is stopped stays up until the partition has seen it, so the
partition takes lanes for a few cycles once the clock runs, under the seed in
place when the enable rose.


Partition pipeline
==================

The trace side runs on ``clk_trc`` and is a six-stage pipeline. A retire lane
carries a valid bit, the branch address ``pc[43:2]`` (the cores have 44-bit
addresses and 4-byte instructions), the outcome and a backward bit, which is
set for a negative offset.

+--------+----------------------+---------------------------------------------------------------------+
| Stage  | Unit                 | Work                                                                |
+========+======================+=====================================================================+
| T0     | ``part_retire_in``   | port registers at the outward edge                                  |
+--------+----------------------+---------------------------------------------------------------------+
| T1     | ``part_sig_builder`` | four-lane prefix over the open path, up to four closed paths        |
+--------+----------------------+---------------------------------------------------------------------+
| T2, T3 | ``part_hash`` (x4)   | signature and seed to a 30-bit key, one hash per lane               |
+--------+----------------------+---------------------------------------------------------------------+
| T4     | ``part_comb_cache``  | the one-cycle cache update                                          |
+--------+----------------------+---------------------------------------------------------------------+
| T5     | ``part_evict_fifo``  | write into the queue, a 16 x 80 flop array with 5-bit Gray pointers |
+--------+----------------------+---------------------------------------------------------------------+

T0 forces all lanes invalid while the trace side is in reset, while W is not
in RUN, or while the synchronized enable is 0.

Signature builder
-----------------

The open path holds a start address, up to 16 outcome bits and a length from 0
to 16. The builder walks the valid lanes in lane order, skipping invalid lanes
(valid lanes need not be contiguous). For each one it takes the lane's address
as the start if the path is empty, appends the outcome at bit position
``length`` and adds one to the length, so the outcome of the path's i-th
branch (counting from 0) is outcome bit i. The path closes after a backward taken branch or after its 16th
branch, is emitted on that lane, and a new empty path begins. Up to four paths
can close in one cycle. The open path is discarded whenever T0 takes no
lanes because of a reset, a flush or the enable being off.

The signature is the start address, the outcome bits (bits at or above the
length are 0) and the length from 1 to 16.

As an example, take an open path of 14 branches from address S, and a cycle
in which lane 0 carries a not-taken branch, lane 1 is invalid, lane 2 a
backward taken branch at B and lane 3 a taken forward branch at C. Lane 0
makes the length 15. Lane 2 makes it 16 and closes the path, so lane 2 emits
{S, outcomes, 16}. Lane 3 opens a new path that starts at C with length 1.

Hash
----

Each lane has its own two-stage hash. From the 42-bit start, 16 outcome bits
and 5-bit length we form
``x = {start, outcomes, 1'b0, length} ^ {seed, seed}``, where ``seed`` is
``cfg_hash_seed``. T2 registers ``y = x ^ rotl64(x, 17) ^ rotl64(x, 41)`` and
T3 registers ``z = y[31:0] ^ rotl32(y[63:32], 7)``. The index is ``z[9:0]``
(bank ``z[9:7]``, set ``z[6:0]``) and the tag is ``z[29:10]``. The key is the
index and the tag, 30 bits. The start address travels with the key.

Combining cache
---------------

The cache holds ``CC_ENTRIES`` entries, each with a valid bit, a 30-bit key, a
42-bit start address and an 8-bit count (1 to 255 when valid). All of the
update below works on the state at the start of the cycle and is written back
at its end.

Lanes that close a path in the same cycle and carry equal keys merge into the
lowest of those lanes, forming one key group of n lanes (n from 1 to 4). Each
group then either hits or misses.

A hit group adds n to the matching entry. If the new count is at most 255 the
entry keeps it. Otherwise the entry wants to spill. A spill writes a record
with count 255 into the queue, and the entry keeps the remainder (new - 255).

The queue takes one write per cycle. The lowest-numbered entry that wants to
spill gets it first, and the allocation's eviction comes after any spill. A
spilling entry that does not get the write, because another spill won or the
queue has no slot, keeps 255, and the hits that do not fit (new - 255) are
dropped.

Miss groups are taken in the order of their first lane. The first may
allocate into the victim slot, and any other miss group is dropped. If the
victim is invalid, the allocation needs no queue write and the entry simply
becomes {key, start of the group's first lane, n}. If the victim is valid it is
evicted. Its record (start, key and count) carries its count including any hit
on it in the same cycle, so no increment is lost, and the new entry replaces
it. If the write is not available because a spill took it or the queue has no
slot, the miss group is dropped. The victim is treated like any other entry
for spills, so a hit that makes it spill competes for the write by entry
number, and an allocation never takes a write that a spill took.

A queue slot is available in a cycle when the occupancy that W sees at the
start of the cycle, counting a write still in flight, is below 16.

Three examples, with lanes 0 to 3 and entry 5 holding key A with count 10:

* Keys A, B, A, C. Lanes 0 and 2 form group A with n = 2, and entry 5 goes to
  12. B (lane 1) comes before C (lane 3), so B allocates into the victim slot
  and C is dropped, which counts 1 drop and raises ``rt_drop``.
* Entry 5 holds 253 and the keys are A, A, A, D. Group A gives 256, so entry 5
  spills a record of 255 and keeps 1. D misses. If the victim is valid, its
  eviction would need the write that the spill took, so D is dropped. If the
  victim is invalid, D is allocated as well.
* Entries 2 and 9 both hold 255 and are hit once each. Entry 2 gets the write
  and keeps 1. Entry 9 stays at 255 and 1 is dropped.

Victim rule
-----------

The victim is chosen from the previous cycle's state and registered, so that
the selection stays off the one-cycle update. The victim for cycle t+1 is
taken over the state of cycle t, leaving out the slot that was the victim in
cycle t. It is the lowest-numbered invalid entry if there is one, else the
entry with the lowest count, the lowest number winning ties. The victim is
therefore never the slot that was the victim one cycle earlier, which may
have just been allocated, but it can be a slot allocated two cycles earlier.

For example, with no invalid entry, with slot 4 the victim of the last cycle,
and slots 4 and 11 both at the lowest count of 1, the next victim is slot 11.

The victim's value after a reset is not specified, and neither is the number
of trace cycles from the release of a reset to the first cycle of the cache
update. The victim moves on in every trace cycle, busy or idle, and with an
empty cache it alternates between entries 0 and 1. Which slot an allocation
takes is therefore not visible at the ports, and a check must not depend on
it. It does show where two spills meet, because the lower entry gets the
write. Take two keys that each reach 255 in their own entries and then both
close twice in one cycle. One key spills and ends with 257 in all, the other
stays at 255 and drops 2, and either key can be the one that spills.

Drops and the drop counter
--------------------------

A partition does not stall its core, so whatever does not fit is dropped and
counted. The drop counter is 16 bits wide, binary, on ``clk_trc``, and
saturates at 65535. It counts lost path executions, n for a dropped group and
(new - 255) for a spill that did not get the write. ``rt_drop`` is a
registered output that is high for one ``clk_trc`` cycle for each T4 cycle
that dropped anything. Lanes ignored during a reset or a flush are not drops.

The count reaches the configuration registers as a held snapshot under a
request and acknowledge handshake, because a binary count cannot cross clocks
bit by bit. The partition side, on ``clk_trc``, copies the counter into
``st_drops`` and raises ``st_drops_req`` when both request and the
synchronized acknowledge are low. It lowers the request when it sees the
acknowledge high, and holds ``st_drops`` while the request is high. The top
side, on ``clk_cfg``, copies ``st_drops`` into ``DROPS_k`` and raises
``st_drops_ack`` when it sees the request high with its acknowledge low, and
lowers the acknowledge when it sees the request low.

Disable and drain
-----------------

When the synchronized ``cfg_enable`` is 0, the partition takes no input and
discards its open path. It evicts the valid entries, lowest number first, one
per cycle whenever the queue has a slot. Drain evictions wait for a slot and
are not dropped. ``st_drained`` is a registered ``clk_trc`` output that is
high when the synchronized enable is off, no enabled lanes are left in T0 to
T3, no entry is valid and no queue write is in flight. Lanes taken before the
enable fell are still merged before the drain starts. The top reads
``st_drained`` as the partition's answer to its enable, so neither the flag
nor the enable synchronizer takes a reset, and a queue flush does not lower
the flag. Through ``rst_trc_n`` the synchronizer keeps following
``cfg_enable``, so an enable that is up during the reset is taken again once
W runs, and the flag shows it. The state of the queue reaches ``STATUS`` from
the top's own view of the pointers.

Read side and credits
---------------------

The read side runs on the partition's gated ``clk_prof``. It keeps a credit
counter that starts at 6 on ``rst_prof_n``, which is the depth of the top's
ingress buffer. A record is sent when R is in RUN and does not see
``w_req``, the queue is not empty and a credit is left. The record appears on the registered ``ev_valid`` and
``ev_record`` outputs for one cycle and takes one credit. Each ``ev_credit``
pulse, registered at the input, returns one, except a pulse sampled while
``rst_prof_n`` is asserted. ``ev_rptr_gray`` (on
``clk_prof``) and ``ev_wptr_gray`` (on ``clk_trc``) are registered outputs
for the top's activity logic.


Top pipeline
============

All of the top's datapath runs on ``clk_prof``.

+----------+-----------------------+--------------------------------------------------------------------+
| Stage    | Unit                  | Work                                                               |
+==========+=======================+====================================================================+
| X0       | ``top_ingress`` (x8)  | input register and 6-entry buffer at each partition's spine port   |
+----------+-----------------------+--------------------------------------------------------------------+
| X1       | ``top_xbar_arb`` (x8) | per bank, round-robin over the ingress heads and an 80-bit 8:1 mux |
+----------+-----------------------+--------------------------------------------------------------------+
| B0 to B2 | ``top_bank`` (x8)     | input register and SRAM read, settle, compare and add with         |
|          |                       | forwarding, SRAM write                                             |
+----------+-----------------------+--------------------------------------------------------------------+
|          | ``top_sweep``         | sweep timer                                                        |
+----------+-----------------------+--------------------------------------------------------------------+
|          | ``top_topk``          | 16-entry tracker at the west end of the candidate chain            |
+----------+-----------------------+--------------------------------------------------------------------+
|          | ``top_export``        | snapshot of the tracker sent as 64-bit beats                       |
+----------+-----------------------+--------------------------------------------------------------------+
|          | ``top_axil``          | AXI4-Lite slave and the registers, on ``clk_cfg``                  |
+----------+-----------------------+--------------------------------------------------------------------+
|          | ``top_activity``      | trunk gate enables and the free-running counters                   |
+----------+-----------------------+--------------------------------------------------------------------+

Ingress and credits
-------------------

Each partition's ``ev_valid`` and ``ev_record`` land in an input register on
the top's side and then in a 6-entry buffer, all on the partition's gated
``clk_prof``. The head is offered to the arbiter of bank ``record[37:35]``. A
grant pops the head in the same cycle and sends one ``ev_credit`` pulse from
a register.

The depth follows from the credit loop. Counting the partition's output
register, the top's input register, the buffer write, the grant, the
``ev_credit`` register and the partition's input register, a credit comes
back at most six edges after it was spent. Six credits therefore let a
partition send one record in every cycle, and a buffer of six cannot
overflow.

The six entries are the head register and five entries behind it, which are
written and read through 3-bit pointers that wrap from 4 to 0. Pointer
values 5 to 7 are never reached after reset, but the read is defined there
too, so that synthesis and the equivalence check see one function. They read
entry 4, so bit 2 of the pointer alone selects the last entry and no compare
is needed. For example, a read pointer of 6 would return the same record as
a pointer of 4. An assertion in ``top_ingress`` checks at every edge after
reset that both pointers stay below five, and a failure fails the bench run
in either simulator.

Crossbar arbitration
--------------------

Each bank has its own arbiter on its bank pair's gated clock. It grants in
round-robin order among the ingress heads that target the bank, and after a
grant to partition k the search starts at k+1. The granted record passes
through the 80-bit 8:1 mux into the bank's input register. A head waits
until its bank grants it, and heads for different banks do not block each
other. The grant loop, from the head to the arbiter and back to the pop,
spans up to three columns and is one of the paths that set the clock.

Count banks
-----------

Each bank is four-way set associative over 128 sets and lives in two macros.
Way w sits in macro w/2 at bits ``[32(w mod 2)+31 : 32(w mod 2)]`` as
``{tag[19:0], count[11:0]}``. A count of 0 marks an empty way. Start
addresses are not stored in the table, since the tracker keeps them.

An update carries a set, a tag, a count c and a start address. The bank reads
the four ways, either from the SRAM or forwarded from an older operation that
has not yet written them. It shifts each way's count right by the set's owed
halvings and clears the owed count. On a hit (equal tag, count not 0) the
way's count becomes min(count + c, 4095). On a miss the way with the lowest
count, the lowest way on ties and an empty way counting as 0, becomes
{tag, c}. All four ways are written back.

The bank retires one update per cycle, back-to-back updates to one set
included, with no stall. It does this by forwarding the data of every older
operation whose SRAM write has not landed before the younger one's read. The
SRAM model returns the old word when a read and a write meet on one address
at one edge, and the bank does not rely on that read. The result is the same
as if the updates were applied to the table one at a time in grant order.

The stages are assigned as follows:

+-------+-------------------------------------------------------------------------+
| Stage | Work                                                                    |
+=======+=========================================================================+
| B0    | input register, loaded at the grant edge. The macros sample the read    |
|       | address at the end of B0, and the set's owed count is read and cleared. |
+-------+-------------------------------------------------------------------------+
| B1    | read data or forwarded word, shift by the owed count, tag compare, add  |
|       | or way choice                                                           |
+-------+-------------------------------------------------------------------------+
| B2    | write register. The write lands at the end of B2, and the candidate is  |
|       | offered in this cycle.                                                  |
+-------+-------------------------------------------------------------------------+

An operation in B1 takes its word from B2 when B2 holds the same set.
Otherwise it takes the word of the write that landed at the edge that started
B1, which a further register keeps for one cycle, because the macro returned
the old word for that read. An update is ordered against sweep ticks by its
B0 cycle.

Lazy halving
------------

Halving all counts by a sweep through the SRAMs would take 128 update slots
per bank, so the halving is applied lazily. Each bank keeps a 4-bit
owed-halvings count per set in flops, saturating at 12 (4,096 flops over the
eight banks). Each sweep tick adds one to each owed count. Each operation
on a set shifts its four counts by the owed count before the compare and add,
writes all four back and clears the owed count, and forwarding carries the
settled counts too. If a tick comes in the same cycle as the clear, the owed
count becomes 1 instead of 0. A count of 4095 halved 12 times is 0, so 12 is
as far as the owed count needs to go.

For example, set 17 of bank 3 holds 800, 400, 0 and 37 and has owed 0. Three
ticks pass, so owed is 3. An update with the tag of way 1 and count 5 arrives.
The ways settle to 100, 50, 0 and 4, way 1 becomes 55, all four are written
back, and the owed count returns to 0.

A walker settles owed sets in the background. It keeps a set pointer that
steps through 0 to 127, one set in each cycle in which no update enters the
bank. If the set it points to has an owed count that is not 0, it shifts that
set's ways and writes them back. A walker operation offers no candidate.

``rst_prof_n`` sets all owed counts to 12, so all counts read as 0 at the
first operation on the set. This is how the table is emptied after power-up
and after a reset, although the SRAMs keep whatever they held.

Candidates and the tracker
--------------------------

After each update, the bank offers the entry as a top-k candidate when the
updated way's new count is at least the tracker's minimum. The candidate
carries the key (bank, set and tag), the start address and the count. The
minimum is broadcast from the tracker through a register, and is 0 while the
tracker has an invalid entry.

The candidate chain has one register stage per column, running from column 3
in the east to column 0 in the west. Stage c takes the candidates of banks 2c
and 2c+1 and the output of stage c+1 and keeps the one with the largest
count, preferring stage c+1, then bank 2c, then bank 2c+1 on ties. The others
are dropped, so the tracker is approximate. A path can be missing from it
while a hotter candidate from another bank passes the same stage in the same
cycle. Stage 0 feeds the tracker.

A dropped candidate is not offered again until its key is next updated, so
the tracker can hold an older count for a key, or none. The tracker's count
for a key equals the table's only if the key's last update passed the chain
alone, with no other candidate meeting it at a stage in the same cycle. A
check of exact tracker counts therefore needs the traffic to stop and the
last updates to arrive spaced apart, for example by draining the partitions
one at a time on a slow ``clk_trc``. During traffic the tracker can only be
checked against bounds.

The tracker has 16 entries of {valid, key, start, count}. A candidate whose
key matches an entry sets that entry's count and start. Otherwise the
lowest-numbered invalid entry takes it. If all entries are valid, the
candidate replaces the replacement slot when its count is higher than that
entry's count after this cycle's halving. A 16-way minimum does not fit in the
cycle with the replacement, so the replacement slot and the broadcast minimum
are registered and one cycle old. Both are taken over the state at the start
of the previous cycle, as the lowest-numbered entry with the lowest count, an
invalid entry counting as 0. Like the combining cache's victim, the
replacement slot can therefore be an entry written in the cycle before. At
each sweep tick the tracker counts are halved, and an entry whose count
becomes 0 turns invalid. When a tick and a
candidate arrive in one cycle, the halving is applied first and then the
candidate, whose count already carries the bank's decay.

Sweep
-----

The sweep timer runs on the ungated ``clk_prof``. ``SWEEP_PERIOD`` gives the
interval in units of 64 cycles, and 0 stops the sweep. A tick is one cycle
long and comes every ``SWEEP_PERIOD`` x 64 cycles. A new value takes effect
in the interval already running, and if that interval has already run longer
than the new period, the tick comes in the next cycle. The tick enters the
enable of each bank pair's gate and of the tracker's gate, so that the owed
counts and the tracker see it even when their regions are idle.

Export
------

A snapshot starts on a write of 1 to ``EXPORT``, or at every sweep tick when
``CTRL.export_on_tick`` is set. A request while a snapshot is being sent is
ignored, and ``STATUS.export_busy`` shows when that would happen. The snapshot
copies all 16 tracker entries at one edge, so later tracker updates do not
change it, and sends them as 32 beats on the valid/ready link ``exp_*``, two
per entry in entry order. The beat layout and the latencies are in
*Quiraing-HPP interface*.

A snapshot started by a tick is copied at the edge at which the tracker
applies that tick's halving, so it holds the counts from before the halving.

Configuration and status
------------------------

``top_axil`` is an AXI4-Lite slave on ``clk_cfg`` with the configuration and
status registers listed in *Quiraing-HPP interface*. Partition k's
``cfg_enable`` is ``PART_ENABLE[k]`` and ``CTRL.enable``. The partitions'
``cfg_hash_seed`` is a copy of ``HASH_SEED``.

The slave must know when a partition can take lanes, and it sees a partition
only through ``st_drained``, two ``clk_cfg`` edges late. We therefore make the
enable and ``st_drained`` a handshake. ``st_drained`` is low only for an
enable that has passed the partition's synchronizer or for the partition's
own lanes and entries, never for a reset or a flush (section Disable and
drain), so a low flag always means that the partition has seen the enable. An enable rises only while the
partition shows drained, so a partition that then shows not drained has seen
it. Once up, the enable stays up until the partition shows not drained,
whatever the registers say, so no enable pulse is too short for the
partition's synchronizer. An enable that ``rst_cfg_n`` clears before the
partition has shown it is kept in ``enable_owed``, which only a joint reset
clears, and rises again after the reset until the partition shows it.
``enable_owed`` and the synchronized ``st_drained`` keep their values
through ``rst_cfg_n`` alone.

``STATUS[k]`` is the synchronized ``st_drained``, two ``clk_cfg`` edges
later again, while ``top_activity`` sees partition k's queue empty and not
in a flush (its synchronized write pointer equals ``ev_rptr_gray``, its
synchronized ``ev_flush`` is 0, and ``rst_prof_n`` has been released for 4
cycles). The flag rises at least one ``clk_trc`` cycle after the partition's
last queue write, and that write's pointer reaches the ``clk_prof`` register
that ``clk_cfg`` samples within four ``clk_prof`` edges, so with the two
extra edges ``STATUS[k]`` never rises ahead of the pointer (at least 7
``clk_prof`` periods against 4).

The copy is loaded only while the slave is out of reset, no enable is up or
owed, the registers ask for none, every partition's synchronized
``st_drained`` is high and ``STATUS[7:0]`` reads all ones. The flag alone
makes the load safe. ``STATUS`` is added so that the copy changes only while
software can see every partition disabled and drained, and it is not used
alone because it lags the flag by two edges and can still show a high flag
from before an enable's answer. At that
point no partition holds an enable in its synchronizer or a lane that is not
yet hashed, at any ``clk_trc`` period, with a stopped clock and whichever
resets were asserted, so the copy never changes under a partition that can
hash. For example, with
``PART_ENABLE[K]`` set and cleared two writes apart and core K on a 3 ns
clock, partition K's enable stays up until its ``st_drained`` has been seen
low, and the new seed follows only once K has drained. The performance
counters used for the throughput figures are free-running on ``clk_prof`` and
are copied into snapshot registers on request, so that ``top_axil`` reads
values that do not change between snapshots. A lookup of the count table from
AXI4-Lite is not provided, since the export carries what the cluster needs.


Memories
========

The count table uses sixteen ``fakeregfile_128x64`` two-port macros behind the
wrapper ``hpp_sram_2p128x64``, two per bank. A macro is 8.36 x 33.6 um with
every signal pin on the west edge on M4, and has a typical Liberty view only.
Both ports are clocked by the bank pair's gated clock. The kit's Verilog for
this macro has the wrong ports, so we use our own model, which registers the
read data at the clock when the read is enabled and returns the old word when
a read and a write meet on one address at one edge.

Timing through the macro carries the 10% derate of a typical-only view, so its
218 ps clock-to-output is taken as 240 ps. Any timing or power figure that
rests on this view is an estimate.


Floorplan
=========

The die is a rectangle with its long axis east-west. Four partitions sit on
the north edge and four on the south edge, with their retire ports on the
outer edge. The spine runs between the two rows and holds a west region and
four columns. The west region takes ``clk_prof``, the AXI4-Lite port and the
export link on the west edge, and holds the clock root, the divider,
``top_axil``, ``top_topk`` and ``top_export``. Column c (0 to 3, west to
east) lies between partitions c and c+4 and holds their ingress buffers,
their trunk gates and activity logic, bank pair c (banks 2c and 2c+1, four
macros with their pins facing the bank logic), that pair's arbiters and one
candidate chain stage. The eight 80-bit crossbar buses run east-west along the
spine on M4 and M6, and over the macros on M6.

::

   west edge       col 0       col 1       col 2       col 3
             +-----------+-----------+-----------+-----------+
             |  part 0   |  part 1   |  part 2   |  part 3   |   retire ports face north
   clk_prof  +-----------+-----------+-----------+-----------+
   AXI4-Lite | banks 0,1 | banks 2,3 | banks 4,5 | banks 6,7 |   spine: trunk, buses, chain
   export    +-----------+-----------+-----------+-----------+
             |  part 4   |  part 5   |  part 6   |  part 7   |   retire ports face south
             +-----------+-----------+-----------+-----------+

Partition outline
-----------------

The first estimate is about 5,900 um2 of cells per partition after scan
replacement. Layout then adds 8 to 24% on ASAP7 (buffers, resizing, taps and
the clock tree), and we want 66% utilization of the routed cells. Sizing for
the upper end gives 5,900 x 1.24 / 0.66, about 11,100 um2, which is a square
of about 105 um. At the lower end the same outline would sit at about 57%
utilization. Sizing from the cell area before scan and growth would have given
a 92 um square that ends at 71 to 87% utilization.

Each partition has about 183 signal pins on its outer edge (the retire lanes,
``rt_drop``, ``clk_trc`` and ``rst_trc_n``) and about 150 on its spine edge.
On a 105 um edge that is one pin every 0.57 um or more, far from the M5 pitch
of 0.048 um.

Die and spine
-------------

The spine height is set by the macros. Each column stacks two macros on top of
each other (2 x 33.6 = 67.2 um), which with halo and the bank logic beside
them gives about 75 um. That height holds about 1,560 M4 tracks and about
1,170 M6 tracks. At the west end of the spine about 1,250 signals run
east-west (640 crossbar bits, the configuration and status wires of the eight
partitions and the candidate chain), so these two layers are less than half
used (estimate).

The die height is two partitions, the spine and a strip of at most 12 um at
each long edge for the top's retire port registers and buffers,
12 + 105 + 75 + 105 + 12 = 309 um, about 310 um. The width is four partitions
with three channels of at most 12 um between them (456 um) plus the west
region, about 84 um, giving about 540 um.

+----------------------------+----------------+------------------------------+
| Item                       | First estimate | Derivation                   |
+============================+================+==============================+
| Partition cells after scan | 5,900 um2      | before trial synthesis       |
+----------------------------+----------------+------------------------------+
| Partition outline          | 105 x 105 um   | 5,900 x 1.24 / 0.66          |
+----------------------------+----------------+------------------------------+
| Channels and edge strips   | 12 um at most  | limit                        |
+----------------------------+----------------+------------------------------+
| Spine height               | 75 um          | two stacked macros with halo |
+----------------------------+----------------+------------------------------+
| Die                        | 540 x 310 um   | above                        |
+----------------------------+----------------+------------------------------+

All figures in this table are estimates.

Measured outline
----------------

The outline was then sized again in the same way from the synthesized
partition at 32 entries and from the layout growth measured on an earlier
routed partition. With repair priced for speed the routed partition grew to
71% of the rows of the 92.88 um outline (run P5), so the growth was measured
again on the routed partition of run P6, whose repairs give spare slack back
as area. The outline below was sized from P6 (65.8% of its rows). Run P7
keeps it and routes at 66.2% of its rows (``make check-floorplan``), and the
die is that of T27 (*Runs*).

+----------------------------+----------------+-------------------------+--------------------------------------+
| Item                       | First estimate | Measured                | Derivation                           |
+============================+================+=========================+======================================+
| Partition cells after scan | 5,900 um2      | 4,835.5 um2             | synthesis, 5,474 flops               |
+----------------------------+----------------+-------------------------+--------------------------------------+
| Layout growth              | 1.24           | 1.17                    | routed against synthesized cell area |
+----------------------------+----------------+-------------------------+--------------------------------------+
| Partition outline          | 105 x 105 um   | 95.04 x 95.04 um        | 4,835.5 x 1.17 / 0.66 plus the core  |
|                            |                |                         | margin, in 1.08 um steps, routed at  |
|                            |                |                         | 65.8% utilization in P6              |
+----------------------------+----------------+-------------------------+--------------------------------------+
| Channels and edge strips   | 12 um at most  | 10.80 um                | limit, in 1.08 um steps              |
+----------------------------+----------------+-------------------------+--------------------------------------+
| Spine height               | 75 um          | 88.56 um                | two stacked macros with halo and an  |
|                            |                |                         | 8.64 um routing channel between them |
+----------------------------+----------------+-------------------------+--------------------------------------+
| West region width          | about 84 um    | 32.40 um                | floorplan setting                    |
+----------------------------+----------------+-------------------------+--------------------------------------+
| Die                        | 540 x 310 um   | 446.04 x 300.24 um      | 10.80 + 95.04 + 88.56 + 95.04 +      |
|                            |                |                         | 10.80 um high                        |
+----------------------------+----------------+-------------------------+--------------------------------------+

The outline goals of the locked limits (9,220 um2 for the partition's die
and 136,000 um2 for the top's) hold with 9,032.6 um2 and 133,918.1 um2. The
outlines at RTL freeze were 92.88 um and 437.40 x 295.92 um (runs P4 and
T14). The channel between the macros of a stack was added when the first
routed tops overflowed over the stacks. At the measured sizes the outer edge carries one pin every 0.51 um or more, and
the taller spine holds more tracks than the estimate, so both budgets above
still hold.


Clock trunk and gates
=====================

The ``clk_prof`` trunk enters at the west edge and runs east along the spine
on M6 with double width and double spacing. It has one tap for the west
region and one per column, and the taps are balanced to one trunk latency.
Thirteen trunk gates (``hpp_clk_gate`` around an ICG cell) sit at the taps,
one per partition branch, one per bank pair and one for the tracker and
export. A partition's branch also clocks its ingress buffer. The activity
logic, the sweep timer, the free-running counters and the reset synchronizers
stay on the ungated trunk. A region is the set of flops behind one trunk gate,
or on the ungated trunk. At least 85% of the ``clk_prof`` flops must be behind
trunk gates.

Each gate's enable is logic on late leaves (configuration registers on
``clk_cfg``, activity logic and region state on ``clk_prof``) that drives the
ICG's enable directly. There is no flop at the tap, because a flop clocked
there would be about 280 ps early (an estimate from the plan's latencies)
against the 60 ps skew limit within a region. The enable path is timed as a clock-gating check.

+--------------------+------------------------------------------------------------------------+
| Gate               | Enable (any of)                                                        |
+====================+========================================================================+
| partition k        | reset hold, queue pending (synchronized write pointer differs from the |
|                    | read pointer), ``ev_flush`` seen, the top's ``ev_valid`` register, a   |
|                    | non-empty ingress buffer or a pending ``ev_credit`` pulse              |
+--------------------+------------------------------------------------------------------------+
| bank pair c        | reset hold, an ingress head that targets bank 2c or 2c+1, an operation |
|                    | in the pipeline, walker work (an owed count not 0), the sweep tick,    |
|                    | chain stage c+1 valid or chain stage c valid                           |
+--------------------+------------------------------------------------------------------------+
| tracker and export | reset hold, chain stage 0 valid, the sweep tick, export busy or a      |
|                    | pending export request                                                 |
+--------------------+------------------------------------------------------------------------+

The sweep tick and the upstream chain stage are in the bank pairs' enables
because both arrive from outside the region. Without them a closed pair would
miss a tick, since its owed counts sit behind its own gate, and a candidate
leaving stage c+1 would meet a stage c that is not clocked. Gate places, the
latency targets and the enable timing budget are in *clk_prof trunk plan*.

+--------------+-----------+------------------------------------------+
| Clock        | Insertion | Skew                                     |
+==============+===========+==========================================+
| ``clk_prof`` | 650 ps    | 120 ps over the block, 60 ps in a region |
+--------------+-----------+------------------------------------------+
| ``clk_cfg``  | 450 ps    | 60 ps                                    |
+--------------+-----------+------------------------------------------+
| ``clk_trcK`` | 380 ps    | 60 ps                                    |
+--------------+-----------+------------------------------------------+


Timing budgets
==============

At SS a flop takes about 50 ps from clock to output and 25 ps of setup, the
uncertainty is 25 ps, and 5% OCV on the data path and the unshared clock path
costs about another 50 ps (estimates). A path between two flops therefore
keeps about 833 - 50 - 25 - 25 - 50 = 680 ps for logic and wire, less the
skew between the regions at its two ends.

Three paths set the clock:

+------------------------+-----------------------------------------+-----------------------------------------+--------+
| Path                   | From and to                             | Derivation                              | Budget |
+========================+=========================================+=========================================+========+
| Combining-cache update | T3 key registers and the entries to the | 680 ps less 60 ps skew within the       | 620 ps |
|                        | entries and the queue write (clk_trc)   | partition's clk_trc tree                |        |
+------------------------+-----------------------------------------+-----------------------------------------+--------+
| Grant loop             | ingress head (partition k's region) to  | 680 ps less 120 ps between two regions  | 560 ps |
|                        | arbiter and back to the pop, up to      |                                         |        |
|                        | three columns each way                  |                                         |        |
+------------------------+-----------------------------------------+-----------------------------------------+--------+
| Bank compare and add   | SRAM read data to the write-back        | 680 ps less 190 ps for the macro's      | 430 ps |
|                        | register (one bank pair's region)       | 240 ps in place of a flop's 50 ps, less |        |
|                        |                                         | 60 ps skew within the region            |        |
+------------------------+-----------------------------------------+-----------------------------------------+--------+

The grant loop crosses up to three columns of about 117 um each way, about
700 um of wire in all, which leaves roughly 200 ps for the arbiter and the
pop once the wire is buffered (estimate). Each of the three paths must show
placed slack within about 5% of the period (42 ps) before the flow goes on.

Top ports
---------

+----------------+------------+-------------------------------------------------------------------------+
| Interface      | Budget     | What remains inside                                                     |
+================+============+=========================================================================+
| Retire, core k | 542 ps in, | 291 ps, less setup and uncertainty, is about 240 ps from the pin to the |
|                | 542 ps out | port register, so the top's retire registers sit in the edge strip      |
|                |            | next to partition k's outer edge                                        |
+----------------+------------+-------------------------------------------------------------------------+
| AXI4-Lite      | 700 ps     | 966 ps of the 1666 ps ``clk_cfg`` period, met by registers in the       |
|                |            | west region                                                             |
+----------------+------------+-------------------------------------------------------------------------+
| Export link    | 375 ps     | 458 ps, met by registers at the west edge                               |
+----------------+------------+-------------------------------------------------------------------------+
| ``cfg_phase``  | 375 ps out | 458 ps, from a leaf flop at the west edge                               |
+----------------+------------+-------------------------------------------------------------------------+

Budgets count from the mean clock arrival at the port registers, so each
port is registered at the boundary. The constraints that carry these budgets are described
in *Timing constraints*.

Partition ports
---------------

The partition ports are registered on both sides of the boundary. As a first
split the partition's side takes 30% of the period and the top's side the
rest, so the partition is constrained with 583 ps of input and output delay
(70% of 833 ps) and keeps 250 ps inside. For an input that leaves about
200 ps for the wire from the pin to its register after setup and uncertainty.
For an output it leaves about 175 ps after the clock-to-output and
uncertainty. The top sees the partition's pins through its timing view and
has 583 ps for its side, which covers a crossing of the spine. The retire
ports are the exception: the partition's ``rt_*`` ports take the top's
542 ps outside and keep 291 ps inside, because the top registers them right
outside the partition's retire edge (*Port budgets*, section The
partition's split).

Ports that cross between clocks (the Gray pointers, ``ev_flush``,
``cfg_enable``, the drop-count handshake and ``st_drained``) are bounded by a
maximum delay of one ``clk_prof`` period (833 ps) from the launching register
to the first synchronizer flop, shared 250 ps inside the partition and 583 ps
outside. ``cfg_hash_seed`` changes only once every partition has shown,
through a flag that no reset or flush lowers, that it saw its last enable
fall and has hashed its last lane, and is timed under the same bound.


Test
====

Scan flops (``SDFH*``, output QN only) replace the plain ones after the
floorplan, and the chains are stitched by location after global placement.
Every flop is a scan flop except the divider's toggle and the 22 flops that
clear asynchronously on ``rst_cfg_n``, for which the kit has no scan cell. Chains
never cross a clock domain, so no lockup latch is needed, and each clock gate
takes ``scan_en`` on its test enable.

The top has 32 chains:

+----------+--------------------------------------------+
| Chain    | Flops                                      |
+==========+============================================+
| 2k       | partition k, ``clk_trc``                   |
+----------+--------------------------------------------+
| 2k+1     | partition k, ``clk_prof``                  |
+----------+--------------------------------------------+
| 16+k     | the top's retire port registers for core k |
+----------+--------------------------------------------+
| 24       | ``clk_cfg``                                |
+----------+--------------------------------------------+
| 25 to 31 | the top's ``clk_prof`` logic               |
+----------+--------------------------------------------+

The scan outputs are tied to 0 in the RTL and stitched in layout.


Power
=====

Static IR drop is at most 3% per rail, and because the drops of the two levels
add, it is shared as 1% inside the partition and 2% at the top. The
partition's grid runs to M6 and its supply pins are on M6. The top's grid adds
M7 to M9 and joins the partitions from M7. The top counts 2.5 mW for each
SRAM, 40 mW for the sixteen (an estimate from a typical-only view).


Verification
============

The specification and a SystemVerilog reference model come before the RTL.
The reference model follows this document and predicts the counts in
the table, the drop counts, the tracker and the exported beats for any
stimulus. The self-checking top-level testbench is written from this document
and *Quiraing-HPP interface* by a different author from the RTL's, and
compares the design with the model.

Two figures come from the sustained workload (``bench run test=workload``):

+-----------------------------+----------------------------------------------------------+--------+
| Figure                      | Meaning                                                  | Target |
+=============================+==========================================================+========+
| ``bank_updates_per_kcycle`` | the fewest updates any bank retires in 1000 ``clk_prof`` | 1000   |
|                             | cycles in which its input is never empty                 |        |
+-----------------------------+----------------------------------------------------------+--------+
| ``branches_per_kcycle``     | branches one partition builds into signatures per 1000   | 4000   |
|                             | trace cycles with four valid lanes in every cycle and no |        |
|                             | drop                                                     |        |
+-----------------------------+----------------------------------------------------------+--------+

The bench measures ``bank_updates_per_kcycle`` from two performance
snapshots taken over a window in which ``IDLE_SNAP_b`` did not change, as
1000 x the change in ``UPDATES_SNAP_b`` over the change in ``CYCLES_SNAP``.

Two small Murphi models are checked before the bank's RTL is written. The
message model covers one eviction record's path from the combining cache to
the bank, with its credits, the flush handshake, the gating of each region
and a reset of either domain at every step. The bank model follows the bank
pipeline cycle by cycle, with its table, forwarding and lazy halving. What the
models find becomes a test. The models, their sizes and what they leave out
are described in *Protocol models*.

The mutant check of sign-off simulates a flattened netlist, so two further
forms of the testbench read only the top's nets, its ports and the cell
models. With ``HPP_PROBES_PART`` defined, the bench checks the flush
handshake at each partition's ports: ``ev_flush`` rises out of reset only
with ``ev_wptr_gray`` at 0, and once it has fallen it rises again only after
a reset of either side. With ``HPP_PROBES_TOP`` defined, it checks the pulses
of every trunk gate: each gate pulses in reset and for four cycles after it,
and none pulses once the design has drained and stands idle (600 cycles of
drain, then a window of 300 cycles). The partition's form also runs two
directed tests beyond the bench's twelve runs: ``test=drain`` fills every
partition's cache with keys of bank 0 and drains all eight at once, so that
drains wait for queue slots, and ``test=victims`` builds a full cache whose
lowest count a hot newcomer must evict.

The RTL's one assertion, on the ingress pointers (see *Ingress and
credits*), runs in every bench run in both simulators.

Each finding of *Quiraing-HPP design review* names the test or run that covers
it. Each reset is tested alone, in mid-traffic, at its minimum length, with
an access in the first cycle after it ends, together with the others, from a
random start state. A reset in each cycle of a transfer between clocks is
not yet tested (*Quiraing-HPP design review*, S3).

The configuration reset and the seed copy have directed tests of their own,
which also run at the end of the design's runs ``test=axil``,
``test=export`` and ``test=resets``.
An AXI4-Lite monitor counts every handshake and response, so a response
without a request, a second response or a ready or valid output high in a
reset fails the run.

+----------------------------+-----------------------------------------------------------------+
| Test                       | Stimulus and check                                              |
+============================+=================================================================+
| ``cfg_reset_export``       | ``rst_cfg_n`` alone after an odd number of ``EXPORT`` writes:   |
|                            | no beat until the next write                                    |
+----------------------------+-----------------------------------------------------------------+
| ``cfg_reset_snap``         | ``rst_cfg_n`` alone after one ``PERF_SNAP`` write: the snapshot |
|                            | registers keep their values                                     |
+----------------------------+-----------------------------------------------------------------+
| ``joint_reset_axil``       | joint resets of 16 to 45 cycles with a write response or read   |
|                            | data waiting, asserted and released in every order within a few |
|                            | cycles, and a ``HASH_SEED`` write offered in the first cycle    |
|                            | after ``rst_cfg_n`` rises: answered once, and read back         |
+----------------------------+-----------------------------------------------------------------+
| ``cfg_reset_seed``         | ``rst_cfg_n`` alone with lanes in every cycle on every core and |
|                            | a nonzero seed: exact counts under the programmed seed, and no  |
|                            | other key exported                                              |
+----------------------------+-----------------------------------------------------------------+
| ``power_joint``            | power-up through a joint reset with the trace resets released   |
|                            | first, and the same first-cycle write, from eight random starts |
|                            | (``make bench-reset-cases``) and in the four-state simulator    |
+----------------------------+-----------------------------------------------------------------+
| ``seed_pulse_reset``       | ``rst_cfg_n`` alone while partition 2 keeps entries behind a    |
|                            | stopped clock, then ``CTRL.enable`` set and cleared back to     |
|                            | back for partition 5 as partition 2's drain ends, core 5 from   |
|                            | 0.833 to 16 ns: the window counts under the seed from before    |
|                            | the reset, and no other key is exported                         |
+----------------------------+-----------------------------------------------------------------+
| ``seed_pulse_write``       | ``PART_ENABLE[5]`` set and cleared back to back around a        |
|                            | ``HASH_SEED`` write, with and without partition 2 enabled, at   |
|                            | four phases of core 5's cycle from 0.833 to 16 ns: the window   |
|                            | counts under the earlier seed, the later one's key holds only   |
|                            | the execution made under it                                     |
+----------------------------+-----------------------------------------------------------------+
| ``seed_trace_reset``       | partition 5 enabled under a seed that the copy keeps through    |
|                            | ``rst_cfg_n`` (partition 2 holds entries behind a stopped       |
|                            | clock), then ``rst_prof_n`` and ``rst_trc5_n`` in three orders  |
|                            | of overlap at or just above their minimum lengths, and          |
|                            | ``CTRL`` = 0 written one cycle before to four cycles after      |
|                            | ``rst_trc5_n`` rises, core 5 from 2 to 16.4 ns: every execution |
|                            | counts under the window's seed, the later seed's key holds only |
|                            | the execution made under it                                     |
+----------------------------+-----------------------------------------------------------------+
| ``seed_trace_reset_write`` | the same resets and writes with a ``HASH_SEED`` write waiting   |
|                            | while partition 5 is enabled: every execution counts under the  |
|                            | earlier seed                                                    |
+----------------------------+-----------------------------------------------------------------+

In the two-state runs of ``power_joint`` the simulator applies an
asynchronous clear only at its falling edge. From two of the eight starts the
``clk_cfg`` reset synchronizer's output starts low, so the slave's flops keep
their random values until the first ``clk_cfg`` edge after the restart, and
the run fails. The two runs are listed as misses in the target, and the
four-state runs pass from every order of release.
