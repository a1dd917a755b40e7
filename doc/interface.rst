=======================
Quiraing-HPP interface
=======================

Quiraing-HPP has three kinds of traffic at its ports. Eight cores each push up
to four retired branches per trace cycle into a retire port that does not
stall. The cluster's configuration master reads and writes registers over
AXI4-Lite. The hottest paths leave as 64-bit beats on a valid/ready export
link. Between the top and each partition runs the eviction port, which
carries 80-bit records under credit flow control.

How the block works inside is described in *Quiraing-HPP specification*. This
document gives what can be seen from outside, which is what the testbench
checks.


Top ports
=========

Budgets are the external delay, counted from the mean clock arrival at the
port registers, for setup in ``func`` mode. Each port is registered at the
boundary.

+----------------------------------+-------+-----+--------------+-------------------------------+
| Port                             | Width | Dir | Clock        | Budget                        |
+==================================+=======+=====+==============+===============================+
| ``clk_prof``                     | 1     | in  |              |                               |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``clk_trc0`` .. ``clk_trc7``     | 1     | in  |              |                               |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``rst_prof_n``                   | 1     | in  | asynchronous | 833 ps to its synchronizer    |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``rst_cfg_n``                    | 1     | in  | asynchronous | 833 ps to its synchronizers   |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``rst_trc0_n`` .. ``rst_trc7_n`` | 1     | in  | asynchronous | 833 ps to its synchronizers   |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``rtK_valid``                    | 4     | in  | ``clk_trcK`` | 542 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``rtK_pc``                       | 168   | in  | ``clk_trcK`` | 542 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``rtK_taken``                    | 4     | in  | ``clk_trcK`` | 542 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``rtK_backward``                 | 4     | in  | ``clk_trcK`` | 542 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``rtK_drop``                     | 1     | out | ``clk_trcK`` | 542 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_awvalid``                 | 1     | in  | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_awready``                 | 1     | out | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_awaddr``                  | 12    | in  | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_awprot``                  | 3     | in  | ``clk_cfg``  | 700 ps, not used              |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_wvalid``                  | 1     | in  | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_wready``                  | 1     | out | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_wdata``                   | 32    | in  | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_wstrb``                   | 4     | in  | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_bvalid``                  | 1     | out | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_bready``                  | 1     | in  | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_bresp``                   | 2     | out | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_arvalid``                 | 1     | in  | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_arready``                 | 1     | out | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_araddr``                  | 12    | in  | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_arprot``                  | 3     | in  | ``clk_cfg``  | 700 ps, not used              |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_rvalid``                  | 1     | out | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_rready``                  | 1     | in  | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_rdata``                   | 32    | out | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``axil_rresp``                   | 2     | out | ``clk_cfg``  | 700 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``cfg_phase``                    | 1     | out | ``clk_prof`` | 375 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``exp_valid``                    | 1     | out | ``clk_prof`` | 375 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``exp_data``                     | 64    | out | ``clk_prof`` | 375 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``exp_last``                     | 1     | out | ``clk_prof`` | 375 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``exp_ready``                    | 1     | in  | ``clk_prof`` | 375 ps                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``scan_en``                      | 1     | in  | shift clock  | 2.0 ns, held at 0 in ``func`` |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``test_mode``                    | 1     | in  | static       | held at 0 in ``func``         |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``scan_in``                      | 32    | in  | shift clock  | 2.0 ns                        |
+----------------------------------+-------+-----+--------------+-------------------------------+
| ``scan_out``                     | 32    | out | shift clock  | 2.0 ns                        |
+----------------------------------+-------+-----+--------------+-------------------------------+

K runs from 0 to 7, so each ``rtK_*`` row stands for eight ports. Scan chain
2K is partition K's ``clk_trc`` chain and 2K+1 its ``clk_prof`` chain, chain
16+K holds the top's retire registers for core K, chain 24 is ``clk_cfg`` and
chains 25 to 31 are the top's ``clk_prof`` logic.


Retire port
===========

A core presents up to four retired branches per ``clk_trcK`` cycle. There is
no ready signal, and the port takes each valid lane or drops it and says so
on ``rtK_drop``.

+------+------------------------+------------------+------------------+---------------------+
| Lane | Address (``pc[43:2]``) | Valid            | Outcome          | Backward            |
+======+========================+==================+==================+=====================+
| 0    | ``rtK_pc[41:0]``       | ``rtK_valid[0]`` | ``rtK_taken[0]`` | ``rtK_backward[0]`` |
+------+------------------------+------------------+------------------+---------------------+
| 1    | ``rtK_pc[83:42]``      | ``rtK_valid[1]`` | ``rtK_taken[1]`` | ``rtK_backward[1]`` |
+------+------------------------+------------------+------------------+---------------------+
| 2    | ``rtK_pc[125:84]``     | ``rtK_valid[2]`` | ``rtK_taken[2]`` | ``rtK_backward[2]`` |
+------+------------------------+------------------+------------------+---------------------+
| 3    | ``rtK_pc[167:126]``    | ``rtK_valid[3]`` | ``rtK_taken[3]`` | ``rtK_backward[3]`` |
+------+------------------------+------------------+------------------+---------------------+

Lanes are taken in lane order, and valid lanes need not be contiguous.
``rtK_backward`` is set for a branch with a negative offset. A path closes
after a backward taken branch or after its 16th branch.

``rtK_drop`` is high for one ``clk_trcK`` cycle for each cycle of the
combining cache that dropped anything. It is not a count, and the exact number
of lost path executions is in ``DROPS_K``.


Eviction port and record
========================

Between partition K and the top, ``ev_valid`` marks a record on
``ev_record`` for one ``clk_prof`` cycle. The top returns one ``ev_credit``
pulse for each record it pops from its ingress buffer. The partition starts
with 6 credits after ``rst_prof_n``, ignores a credit pulse that arrives while
``rst_prof_n`` is asserted, sends only while it holds a credit and
never sends more than one record per cycle. The same 80-bit layout is used for
evictions, spills and drain evictions.

+---------+-------+---------------------------------------------+
| Bits    | Field | Meaning                                     |
+=========+=======+=============================================+
| [79:38] | start | start address of the path (``pc[43:2]``)    |
+---------+-------+---------------------------------------------+
| [37:35] | bank  | count bank, ``z[9:7]`` of the hash          |
+---------+-------+---------------------------------------------+
| [34:28] | set   | set within the bank, ``z[6:0]``             |
+---------+-------+---------------------------------------------+
| [27:8]  | tag   | ``z[29:10]``                                |
+---------+-------+---------------------------------------------+
| [7:0]   | count | executions carried by this record, 1 to 255 |
+---------+-------+---------------------------------------------+


Export link
===========

A snapshot of the tracker goes out as 32 beats, two per entry in entry order
(entry e in beats 2e and 2e+1). A beat transfers on a ``clk_prof`` edge at
which ``exp_valid`` and ``exp_ready`` are both high. While ``exp_valid`` is
high and ``exp_ready`` low, ``exp_valid``, ``exp_data`` and ``exp_last`` hold.
``exp_last`` is high on beat 31 only. ``exp_valid`` stays high from beat 0
until the last beat transfers.

Beat 2e:

+---------+-------+-----------------------------------+
| Bits    | Field | Meaning                           |
+=========+=======+===================================+
| [63:52] | count | tracker count of entry e, 12 bits |
+---------+-------+-----------------------------------+
| [51:49] | bank  | bank of the key                   |
+---------+-------+-----------------------------------+
| [48:42] | set   | set of the key                    |
+---------+-------+-----------------------------------+
| [41:22] | tag   | tag of the key                    |
+---------+-------+-----------------------------------+
| [21:1]  |       | 0                                 |
+---------+-------+-----------------------------------+
| [0]     | valid | entry e is valid                  |
+---------+-------+-----------------------------------+

Beat 2e+1:

+---------+-------+---------------------------+
| Bits    | Field | Meaning                   |
+=========+=======+===========================+
| [63:42] |       | 0                         |
+---------+-------+---------------------------+
| [41:0]  | start | start address of the path |
+---------+-------+---------------------------+

An invalid entry is sent in its place with both beats all zero.


AXI4-Lite and registers
=======================

The slave runs on ``clk_cfg`` with a 12-bit byte address and 32-bit data. It
follows these rules:

* Addresses are word aligned, and address bits [1:0] are ignored.
* The ready outputs are low while idle. When the slave sees ``axil_awvalid``
  and ``axil_wvalid`` both high and no write in flight, it raises
  ``axil_awready`` and ``axil_wready`` together for one cycle, and the write
  takes place at the edge that ends that cycle. ``axil_bvalid`` rises in the
  next cycle and holds until ``axil_bready``.
* A read is the same with ``axil_arready`` for one cycle, then ``axil_rvalid``
  with the data, held until ``axil_rready``. The data is the register's value
  at the edge of the address handshake.
* At most one write and one read are in flight. Reads and writes are
  independent of each other.
* ``axil_wstrb`` enables each byte on its own.
* All responses are OKAY (``bresp`` and ``rresp`` are 0). An unmapped address
  reads 0 and ignores writes. Writes to a read-only register are ignored, and
  write-only registers read 0.
* As AXI requires, the master keeps its valid outputs low while ``rst_cfg_n``
  is asserted.

+------------+--------------------+--------+------------+--------------------------------------------------------+
| Address    | Name               | Access | Reset      | Fields                                                 |
+============+====================+========+============+========================================================+
| 0x000      | ``ID``             | RO     | 0x48505001 | [31:0] identifier                                      |
+------------+--------------------+--------+------------+--------------------------------------------------------+
| 0x004      | ``CTRL``           | RW     | 0          | [0] enable, [1] export_on_tick                         |
+------------+--------------------+--------+------------+--------------------------------------------------------+
| 0x008      | ``PART_ENABLE``    | RW     | 0          | [7:0] with ``CTRL.enable``, partition K's enable       |
|            |                    |        |            | request (see the enable handshake below)               |
+------------+--------------------+--------+------------+--------------------------------------------------------+
| 0x00C      | ``HASH_SEED``      | RW     | 0          | [31:0] hash seed of every partition                    |
+------------+--------------------+--------+------------+--------------------------------------------------------+
| 0x010      | ``SWEEP_PERIOD``   | RW     | 0          | [15:0] sweep interval in units of 64 ``clk_prof``      |
|            |                    |        |            | cycles, 0 stops the sweep                              |
+------------+--------------------+--------+------------+--------------------------------------------------------+
| 0x014      | ``STATUS``         | RO     | 0          | [7:0] partition K drained, [8] export busy             |
+------------+--------------------+--------+------------+--------------------------------------------------------+
| 0x018      | ``EXPORT``         | WO     |            | [0] write 1 to start a snapshot                        |
+------------+--------------------+--------+------------+--------------------------------------------------------+
| 0x01C      | ``PERF_SNAP``      | WO     |            | [0] write 1 to copy the performance counters           |
+------------+--------------------+--------+------------+--------------------------------------------------------+
| 0x020 + 4K | ``DROPS_K``        | RO     | 0          | [15:0] partition K's drop count                        |
+------------+--------------------+--------+------------+--------------------------------------------------------+
| 0x040      | ``CYCLES_SNAP``    | RO     | 0          | [31:0] ``clk_prof`` cycles                             |
+------------+--------------------+--------+------------+--------------------------------------------------------+
| 0x060 + 4b | ``UPDATES_SNAP_b`` | RO     | 0          | [31:0] updates retired by bank b                       |
+------------+--------------------+--------+------------+--------------------------------------------------------+
| 0x080 + 4b | ``IDLE_SNAP_b``    | RO     | 0          | [31:0] cycles in which no ingress head targeted bank b |
+------------+--------------------+--------+------------+--------------------------------------------------------+

Bits not listed read 0 and ignore writes. K and b run from 0 to 7.

Partition K's enable and the partition's drained flag (``st_drained``) make
a handshake. The flag is low while the partition's synchronized enable is 1
or its pipeline, cache or queue write holds a lane or an entry, and at no
other time, so neither a reset nor a queue flush lowers it. The enable rises
only while the flag reads 1 at the slave, so a partition that is still
draining starts to take input once it has drained. Once up, the enable stays
up until the flag reads 0, which shows that the partition has seen it, even if
``PART_ENABLE[K]`` or ``CTRL.enable`` is cleared sooner. A short enable window
therefore lasts at least about two ``clk_trcK`` and two ``clk_cfg`` cycles,
and with ``clk_trcK`` stopped it lasts until the clock runs again. The
partition's enable synchronizer takes no reset, so an enable that is up
through ``rst_trcK_n`` is still seen after it, and the partition takes input
again until the enable has fallen. An enable that ``rst_cfg_n`` clears before
the partition has shown it rises again after the reset until the partition
shows it.

The partitions hash with a copy of ``HASH_SEED``. The slave loads the copy
at each ``clk_cfg`` edge at which it is out of reset, no partition enable is
up or waits to rise again after ``rst_cfg_n``, the registers ask for none,
every partition's drained flag reads 1 and ``STATUS[7:0]`` reads all ones.
By the handshake, no partition then holds an enable in its synchronizer or a
lane that is not yet hashed, whatever its clock and whichever resets were
asserted, so the copy never changes under a partition that can hash. A write
to ``HASH_SEED`` reaches the partitions once every partition is disabled and
drained, and a read returns the value written. Every enable window counts
under the copy that was in place when the window opened. ``HASH_SEED``
should still be written only while every partition is disabled and drained,
because a partition enabled before the copy is loaded hashes with the old
seed.

``STATUS[K]`` reads 1 when partition K is disabled and drained. It is the
partition's drained flag, through a synchronizer and two more ``clk_cfg``
cycles, while the top sees the partition's queue empty and not in a flush
from the queue pointers and ``ev_flush`` on ``clk_prof``. The two extra
cycles bring the flag to ``STATUS`` after the pointer of the partition's
last queue write, at any clock ratio. ``STATUS[K]`` reads 0 during
``rst_prof_n`` and for 4 ``clk_prof`` cycles after it, while the top sees
the queue flush of either reset, and after a reset of ``rst_cfg_n`` and
``rst_prof_n`` together until the flag has passed the synchronizer. It keeps
following the flag through ``rst_cfg_n`` alone. ``STATUS[K]`` can read 1
while partition K's enable is up and the partition has not seen it yet.
``STATUS[8]`` is high while a snapshot is being sent, when a new export
request would be ignored.

``DROPS_K`` holds the latest snapshot of partition K's drop counter. The
counter counts lost path executions, saturates at 65535 and is reset only by
``rst_trcK_n``. Snapshots arrive one after another through a handshake, so
``DROPS_K`` trails the counter by a few cycles of both clocks.

A write of 1 to ``PERF_SNAP`` copies, at one ``clk_prof`` edge within 2
``clk_prof`` cycles of the write handshake, the cycle counter into
``CYCLES_SNAP`` and each bank's update and idle counters into
``UPDATES_SNAP_b`` and ``IDLE_SNAP_b``. The cycle and idle counters run on the
ungated ``clk_prof``, the update counters count updates (not walker
operations) on the bank pair's clock, and all three wrap. The counters and
``CYCLES_SNAP``, ``UPDATES_SNAP_b`` and ``IDLE_SNAP_b`` are reset by
``rst_prof_n`` and keep their values across ``rst_cfg_n``. The testbench takes ``bank_updates_per_kcycle`` from two
snapshots around a window in which ``IDLE_SNAP_b`` did not change, as 1000 x
the change in ``UPDATES_SNAP_b`` over the change in ``CYCLES_SNAP``.

``cfg_phase``
-------------

``cfg_phase`` is a registered ``clk_prof`` output, high in each ``clk_prof``
cycle that a ``clk_cfg`` rising edge starts. A neighbour on ``clk_prof`` that
drives the AXI4-Lite port counts a transfer at a ``clk_prof`` edge only if
``cfg_phase`` is high in the cycle after that edge. ``clk_cfg`` and
``cfg_phase`` are low from the second ``clk_prof`` edge after ``rst_prof_n``
and ``rst_cfg_n`` are both asserted, until one of them is released. At the
first of those edges the divider can still toggle.


Partition ports
===============

Partition ports are registered on both sides. The partition keeps 30% of the
period (250 ps) and is constrained with 583 ps of external delay on each
synchronous port, except the retire ports (``rt_*``), which take 542 ps
like the top's own retire ports and leave 291 ps inside (*Port budgets*).
A port that crosses clocks is bounded by a maximum delay of
833 ps from the launching register to the first synchronizer flop, of which
250 ps are inside the partition and 583 ps outside.

+-------------------+-------+-----+-----------------------------------+-----------------------+
| Port              | Width | Dir | Clock                             | Budget                |
+===================+=======+=====+===================================+=======================+
| ``clk_trc``       | 1     | in  |                                   |                       |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``clk_prof``      | 1     | in  | gated by the top's trunk gate     |                       |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``rst_trc_n``     | 1     | in  | asynchronous, synchronized inside | 833 ps crossing bound |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``rst_prof_n``    | 1     | in  | ``clk_prof``, already synchronous | 583 ps                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``rt_valid``      | 4     | in  | ``clk_trc``                       | 542 ps                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``rt_pc``         | 168   | in  | ``clk_trc``                       | 542 ps                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``rt_taken``      | 4     | in  | ``clk_trc``                       | 542 ps                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``rt_backward``   | 4     | in  | ``clk_trc``                       | 542 ps                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``rt_drop``       | 1     | out | ``clk_trc``                       | 542 ps                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``ev_valid``      | 1     | out | ``clk_prof``                      | 583 ps                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``ev_record``     | 80    | out | ``clk_prof``                      | 583 ps                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``ev_credit``     | 1     | in  | ``clk_prof``                      | 583 ps                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``ev_rptr_gray``  | 5     | out | ``clk_prof``                      | 583 ps                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``ev_wptr_gray``  | 5     | out | ``clk_trc`` to ``clk_prof``       | 833 ps crossing bound |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``ev_flush``      | 1     | out | ``clk_trc`` to ``clk_prof``       | 833 ps crossing bound |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``cfg_enable``    | 1     | in  | ``clk_cfg`` to ``clk_trc``        | 833 ps crossing bound |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``cfg_hash_seed`` | 32    | in  | static                            | 833 ps crossing bound |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``st_drained``    | 1     | out | ``clk_trc`` to ``clk_cfg``        | 833 ps crossing bound |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``st_drops``      | 16    | out | ``clk_trc`` to ``clk_cfg``        | 833 ps crossing bound |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``st_drops_req``  | 1     | out | ``clk_trc`` to ``clk_cfg``        | 833 ps crossing bound |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``st_drops_ack``  | 1     | in  | ``clk_cfg`` to ``clk_trc``        | 833 ps crossing bound |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``scan_en``       | 1     | in  | shift clock                       | 3.5 ns                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``test_mode``     | 1     | in  | static                            |                       |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``scan_in``       | 2     | in  | shift clock                       | 3.5 ns                |
+-------------------+-------+-----+-----------------------------------+-----------------------+
| ``scan_out``      | 2     | out | shift clock                       | 3.5 ns                |
+-------------------+-------+-----+-----------------------------------+-----------------------+

Chain 0 of the partition is on ``clk_trc`` and chain 1 on ``clk_prof``. The
lane packing of ``rt_*`` is that of the top's ``rtK_*``, and ``ev_record``
has the layout above. ``ev_flush`` is high while the write side of the queue
is not running, and the top keeps the partition's trunk gate open while it
sees it.


Reset behaviour at the ports
============================

+----------------------------------+----------------+----------------------------------------------------+
| Ports                            | Reset          | Behaviour                                          |
+==================================+================+====================================================+
| ``rtK_*`` inputs                 | ``rst_trcK_n`` | Ignored during the reset and until the write side  |
|                                  |                | runs again, at most 32 ``clk_trcK`` plus 32        |
|                                  |                | ``clk_prof`` cycles after release. Ignored lanes   |
|                                  |                | are not drops.                                     |
+----------------------------------+----------------+----------------------------------------------------+
| ``rtK_*`` inputs                 | ``rst_prof_n`` | Ignored while partition K's write side takes part  |
|                                  |                | in the flush, at most 32 ``clk_trcK`` plus 32      |
|                                  |                | ``clk_prof`` cycles after release. Ignored lanes   |
|                                  |                | are not drops.                                     |
+----------------------------------+----------------+----------------------------------------------------+
| ``rtK_drop``                     | ``rst_trcK_n`` | 0 from the second ``clk_trcK`` edge of the reset   |
|                                  |                | on. Before that edge, from a random power-up       |
|                                  |                | state, it may pulse once, and the pulse is no      |
|                                  |                | drop.                                              |
+----------------------------------+----------------+----------------------------------------------------+
| ``DROPS_K``                      | ``rst_trcK_n`` | Keeps its value until the next snapshot of the     |
|                                  |                | partition's counter, which restarts at 0.          |
+----------------------------------+----------------+----------------------------------------------------+
| ``axil_*ready``, ``axil_*valid`` | ``rst_cfg_n``, | 0 from the moment ``rst_cfg_n`` is asserted,       |
|                                  | alone or with  | because they clear asynchronously, also while      |
|                                  | ``rst_prof_n`` | ``clk_cfg`` is stopped. They stay 0 until the      |
|                                  |                | synchronizer releases, two ``clk_cfg`` edges after |
|                                  |                | ``rst_cfg_n`` is high and ``clk_cfg`` runs. A      |
|                                  |                | request offered in the first cycle after release   |
|                                  |                | waits and is then served once.                     |
+----------------------------------+----------------+----------------------------------------------------+
| ``axil_*``                       | both with      | ``clk_cfg`` is low from the second ``clk_prof``    |
|                                  | ``rst_prof_n`` | edge after both are asserted. The slave takes its  |
|                                  |                | reset at the first ``clk_cfg`` edge after          |
|                                  |                | ``clk_cfg`` restarts, so nothing from before the   |
|                                  |                | reset acts after it.                               |
+----------------------------------+----------------+----------------------------------------------------+
| ``cfg_phase``                    | ``rst_prof_n`` | Keeps running. It is low from the second           |
|                                  | alone          | ``clk_prof`` edge after both ``rst_prof_n`` and    |
|                                  |                | ``rst_cfg_n`` are asserted, until one is released. |
+----------------------------------+----------------+----------------------------------------------------+
| ``exp_valid``, ``exp_last``      | ``rst_prof_n`` | 0 from the second ``clk_prof`` edge of the reset,  |
|                                  |                | so a beat can still transfer at the first two      |
|                                  |                | edges. The snapshot in progress is abandoned, and  |
|                                  |                | ``exp_valid`` stays 0 after release until a new    |
|                                  |                | snapshot is requested. An ``EXPORT`` or            |
|                                  |                | ``PERF_SNAP`` write whose handshake falls while    |
|                                  |                | ``rst_prof_n`` is asserted, or at one of the first |
|                                  |                | two ``clk_prof`` edges after it rises, is ignored. |
+----------------------------------+----------------+----------------------------------------------------+
| ``exp_*``, ``CYCLES_SNAP``,      | ``rst_cfg_n``  | Not touched. An ``EXPORT`` or ``PERF_SNAP`` write  |
| ``UPDATES_SNAP_b``,              |                | before the reset is not repeated by it.            |
| ``IDLE_SNAP_b``                  |                |                                                    |
+----------------------------------+----------------+----------------------------------------------------+
| ``HASH_SEED``                    | ``rst_cfg_n``  | Reads 0 after the reset. The partitions keep the   |
|                                  |                | seed they hash with until every partition is       |
|                                  |                | disabled and drained, an enable that the reset cut |
|                                  |                | before its partition saw it included, and then     |
|                                  |                | take the register's value.                         |
+----------------------------------+----------------+----------------------------------------------------+

A reset of one domain leaves the ports of the other domains working.
``rst_cfg_n`` alone clears the enables, so each partition stops taking
input and drains, but the export link keeps running. An enable that its
partition had not shown yet rises again after the reset until the partition
shows it, as described under the register map. ``rst_prof_n`` alone
flushes all eight queues. Each partition then ignores its lanes while its write
side takes part in the flush, which ends at most 32 ``clk_trcK`` plus 32
``clk_prof`` cycles after ``rst_prof_n`` rises. Lanes already in the trace
pipeline finish, and those whose evictions need the queue meanwhile are
dropped and counted.
``rst_trcK_n`` alone touches only core K's retire port. An enable that is
up during the reset stays in partition K's synchronizer, and the partition
takes input again after the reset until the enable falls, under the seed that
was in place when the window opened.

The minimum reset lengths are 16 ``clk_prof`` cycles for ``rst_prof_n``, 16
``clk_trcK`` cycles for ``rst_trcK_n`` and 8 ``clk_cfg`` cycles for
``rst_cfg_n``. When both ``rst_prof_n`` and ``rst_cfg_n`` are asserted,
``clk_cfg`` stops, and both domains then leave reset about 4 ``clk_prof``
cycles after the later of the two releases, the configuration registers
first.


Latencies
=========

Edges are counted on the clock named in each row. ``clk_cfg`` edges are also
``clk_prof`` edges, since the two clocks are synchronous.

+-----------------------------------------+---------------------------------------------------------------------+
| From                                    | To                                                                  |
+=========================================+=====================================================================+
| lanes sampled at top edge n             | ``rtK_drop`` high from ``clk_trcK`` edge n+7 to n+8 if that group   |
|                                         | of lanes caused a drop                                              |
+-----------------------------------------+---------------------------------------------------------------------+
| lanes sampled at partition edge n       | ``rt_drop`` high from ``clk_trc`` edge n+5 to n+6                   |
+-----------------------------------------+---------------------------------------------------------------------+
| ``axil_awvalid`` and ``axil_wvalid``    | ``axil_awready`` and ``axil_wready`` high from edge e+1 to e+2,     |
| first both high at ``clk_cfg`` edge e,  | so the write handshake falls on edge e+2                            |
| no write response waiting               |                                                                     |
+-----------------------------------------+---------------------------------------------------------------------+
| ``axil_arvalid`` first high at edge e,  | ``axil_arready`` high from edge e+1 to e+2, so the read handshake   |
| no read data waiting                    | falls on edge e+2                                                   |
+-----------------------------------------+---------------------------------------------------------------------+
| AXI write handshake at edge m           | register written at edge m, ``axil_bvalid`` high from edge m        |
+-----------------------------------------+---------------------------------------------------------------------+
| AXI read handshake at edge m            | data is the value before edge m, ``axil_rvalid`` high from edge m   |
+-----------------------------------------+---------------------------------------------------------------------+
| ``PERF_SNAP`` write handshake at edge m | snapshot registers copied at the next ``clk_prof`` edge             |
+-----------------------------------------+---------------------------------------------------------------------+
| ``EXPORT`` write handshake at edge m,   | snapshot copied at ``clk_prof`` edge m+1, ``exp_valid`` high with   |
| no snapshot being sent                  | beat 0 from ``clk_prof`` edge m+2                                   |
+-----------------------------------------+---------------------------------------------------------------------+
| beat transfer at ``clk_prof`` edge x,   | next beat on ``exp_data`` from edge x, so with ``exp_ready`` held   |
| not the last                            | high the 32 beats transfer on 32 consecutive edges                  |
+-----------------------------------------+---------------------------------------------------------------------+
| last beat transfer at edge x            | ``exp_valid`` and ``exp_last`` low from edge x. An ``EXPORT``       |
|                                         | handshake at edge x already starts a new snapshot, copied at edge   |
|                                         | x+1. One before edge x, while the snapshot is sent, is ignored      |
+-----------------------------------------+---------------------------------------------------------------------+
| ``SWEEP_PERIOD`` = P, not 0             | one tick every P x 64 ``clk_prof`` cycles                           |
+-----------------------------------------+---------------------------------------------------------------------+
| ``SWEEP_PERIOD`` write handshake at     | new value applies from ``clk_prof`` edge m+1. If the running        |
| edge m                                  | interval has already reached the new period by then, the tick comes |
|                                         | at edge m+1. While the period is 0 the timer is held at 0, so after |
|                                         | a write of P to a period of 0 the first tick comes at edge m+64P    |
+-----------------------------------------+---------------------------------------------------------------------+
| bank b granted a record at ``clk_prof`` | the set's owed count read and cleared in the cycle after g, the     |
| edge g (b in column c = b/2)            | write-back landing at edge g+3, the candidate offered in the cycle  |
|                                         | after g+2, held in chain stage c from edge g+3 and in stage 0 from  |
|                                         | edge g+3+c, and the tracker entry written at edge g+4+c             |
+-----------------------------------------+---------------------------------------------------------------------+

The last row is not visible at the ports. It fixes the order of an update
against a sweep tick (a tick in the cycle after g acts after the update) and
how far apart two candidates must be to pass the chain without meeting. The
time from a record's eviction to its grant is not fixed, because it depends on
the queue, the credits and the arbitration, so the testbench waits for
drained status instead.


Requests that meet
==================

This section gives the outcome wherever two requests can meet on one address
or resource, or says that their order is free.

Two lanes with one key
    Lanes whose closed paths carry equal keys in one cycle merge into the
    lowest of those lanes. The group counts once with n equal to its number
    of lanes, so one entry is hit or allocated with count n.

A hit on the victim slot
    The victim is treated like any other entry. A hit adds to its count, and
    if the victim is also evicted in that cycle to make room for a new key,
    the eviction record carries the count including the hit. A hit that makes
    the victim spill competes for the queue write like any other spill.

A spill and an allocation in one cycle
    The spill takes the cycle's single queue write. The allocation still
    happens if the victim slot is invalid, because it then needs no write. If
    the victim is valid, the miss group is dropped and counted (n).

Two spills in one cycle
    The lower-numbered entry spills, writing a record of 255 and keeping the
    remainder. The other entry stays at 255 and its excess (new - 255) is
    dropped and counted. Which key sits in the lower entry depends on the
    victim slot at its allocation, which is not visible at the ports, so
    either key can be the one that spills.

A new key and the victim slot
    The first missing key of a cycle takes the victim slot. The victim's
    value after a reset is not specified and it moves on in every trace
    cycle, so which entry a key takes is not visible and must not be
    checked.

Back-to-back updates to one set
    Each bank retires one update per cycle with no stall, by forwarding past
    the SRAM read. The table ends as if the updates were applied one
    at a time in grant order.

A sweep tick during updates
    A tick adds one owed halving to all sets in the same cycle. An update
    that clears a set's owed count in the cycle of the tick leaves the owed
    count at 1, so the tick acts after that update. An update that clears it
    later sees the tick. In the tracker, a tick and a candidate in one cycle
    apply the halving first and then the candidate.

Two partitions on one bank
    The bank's arbiter grants in round-robin order, starting after the last
    partition granted. The order in which the two records are added is
    otherwise free, and in two cases the final counts depend on it. When the
    set is full, the later miss replaces the lower count: a set holding A, B,
    C and D at 10 each, given records E (count 5) and F (count 3) from two
    partitions, ends with F at 3 if E came first and with E at 5 if F came
    first. A sweep tick between two updates of one set halves only the
    earlier one. Which path is offered to the tracker first can also differ,
    since candidates depend on the counts at the moment of each update.

Two candidates at one chain stage
    The larger count passes. On a tie the candidate from the stage to the
    east passes, then that of bank 2c, then that of bank 2c+1. The others
    are dropped and are offered again only at their key's next update. The
    tracker's count for a key is therefore exact only if the key's last
    update passed the chain alone, and otherwise it can be older or missing.

Export while the tracker updates
    The snapshot copies all 16 entries at one edge. Tracker updates after that
    edge are not in it and appear in the next snapshot. An export request
    while a snapshot is being sent is ignored.

AXI4-Lite access during traffic
    A change of ``PART_ENABLE`` or ``CTRL.enable`` reaches a partition through
    a synchronizer, so lanes in the few trace cycles around the change may be
    taken or not. An enable waits for a draining partition to drain, and a
    short window is held until the partition has seen it, as described under
    the register map. A new ``SWEEP_PERIOD`` applies to the interval already
    running, from the edge given in *Latencies*. ``STATUS`` and ``DROPS_K``
    show values some cycles old. A write to ``HASH_SEED`` while a partition
    is enabled or still draining reaches the partitions only once every
    partition is disabled and drained, an enable still on its way to a
    partition included, as described under the register map. The
    partitions' windows until then count under the old seed.

A read and a write to one register in one cycle
    A read whose address handshake falls on the same edge as a write to the
    same register returns the old value.

A reset of one side of the queue during a transfer
    Once both sides run again the queue is empty. A reset may lose these
    records: those still in the queue when the write side clears its
    pointer, an unread record that the write side overwrites after the read
    side has cleared its own, and those past the queue (on ``ev_record``, in
    the ingress buffer or in the bank's input register) at a ``clk_prof``
    edge at which ``rst_prof_n`` is asserted. Lost records are not counted as
    drops. Every other record is added to its bank exactly once, and the
    records of one partition are added in the order in which they were
    written. After a reset of ``rst_trcK_n`` alone, a record that left on
    ``ev_record`` before the read side began its flush is therefore
    counted. Credits and the ingress buffers are reset
    only by ``rst_prof_n``. A reset of ``rst_trcK_n`` leaves them alone,
    because a record already sent still reaches its bank and returns its
    credit.
