========================
Quiraing-HPP integration
========================

Quiraing-HPP is delivered as one hard block, ``hpp_top``, which the chip
places once for each cluster. The block holds eight copies of one hardened
trace partition (``hpp_part``), one for each core, and the top's own logic
with the crossbar, the eight count banks on sixteen register files, the decay
sweep, the top-k tracker and the AXI4-Lite configuration port. What the ports
do is given in *Quiraing-HPP interface* and how the block works in
*Quiraing-HPP specification*. The budgets of every port are in *Port
budgets*.

Unless a row says otherwise, the figures come from the final layouts, run P7
for the partition and run T27 for the top, as listed in *Runs*, and the
sign-off figures from the release runs of 1.3, both at 9b46185 (SIGNOFF
PASS; the top in 4 hours 4 minutes). The outputs are in runs/signoff/hpp_part.txt
and runs/signoff/hpp_top.txt, section 1 each (*Quiraing-HPP*, section
Release 1.3).


Outline and placement
=====================

+-----------------+--------------+------------+--------------------+-----------------+--------------------------+
| Level           | Module       | Layout     | Outline            | Area            | Layers                   |
+=================+==============+============+====================+=================+==========================+
| Trace partition | ``hpp_part`` | run P7     | 95.04 x 95.04 um   | 9,032.6 um2     | M1 to M6                 |
+-----------------+--------------+------------+--------------------+-----------------+--------------------------+
| Top             | ``hpp_top``  | run T27    | 446.04 x 300.24 um | 133,918.1 um2   | signals M1 to M7, power  |
|                 |              |            |                    |                 | up to M9                 |
+-----------------+--------------+------------+--------------------+-----------------+--------------------------+

The top's die is built around the partition. From south to north it is a
10.80 um strip for the top's retire registers, a row of four partitions, the
88.56 um spine with the banks, the second row and another 10.80 um strip,
which makes 300.24 um. From west to east it is the 32.40 um west region with
the clock root, the configuration port and the tracker, four partition
columns with 10.80 um channels between them, and the 1.08 um core margin,
which makes 446.04 um. The long axis runs east-west.

The nine level instances come from two layouts. The top is one, with its
origin at the die's lower left corner, and the eight partitions are copies of
the other. Partitions 0 to 3 sit in the north row unmirrored and partitions 4
to 7 in the south row mirrored about the x axis, so that every partition's
retire edge lies on the die's long edge next to its core. The partition's
retire edge is its north edge in its own frame.

+-------------+--------------+------------------------+-------------+-----------+
| Instance    | Layout       | Lower left corner (um) | Orientation | Die edge  |
+=============+==============+========================+=============+===========+
| ``u_part0`` | ``hpp_part`` | 32.40, 194.40          | R0 (N)      | north     |
+-------------+--------------+------------------------+-------------+-----------+
| ``u_part1`` | ``hpp_part`` | 138.24, 194.40         | R0 (N)      | north     |
+-------------+--------------+------------------------+-------------+-----------+
| ``u_part2`` | ``hpp_part`` | 244.08, 194.40         | R0 (N)      | north     |
+-------------+--------------+------------------------+-------------+-----------+
| ``u_part3`` | ``hpp_part`` | 349.92, 194.40         | R0 (N)      | north     |
+-------------+--------------+------------------------+-------------+-----------+
| ``u_part4`` | ``hpp_part`` | 32.40, 10.80           | MX (FS)     | south     |
+-------------+--------------+------------------------+-------------+-----------+
| ``u_part5`` | ``hpp_part`` | 138.24, 10.80          | MX (FS)     | south     |
+-------------+--------------+------------------------+-------------+-----------+
| ``u_part6`` | ``hpp_part`` | 244.08, 10.80          | MX (FS)     | south     |
+-------------+--------------+------------------------+-------------+-----------+
| ``u_part7`` | ``hpp_part`` | 349.92, 10.80          | MX (FS)     | south     |
+-------------+--------------+------------------------+-------------+-----------+

The orientation in parentheses is the one that the DEF writes. Partition k
serves core k, and for k from 0 to 3 partitions k and k+4 face each other
across column k of the spine.

The sixteen register files (``fakeregfile_128x64``, 8.36 x 33.6 um) are fixed
in the spine, two per bank, with the low word below the high word. Their
pins face the bank logic, so columns 0 and 1 are mirrored to face east and
columns 2 and 3 face west. Their layout is not in the top's GDS (see
Hand-off), so it must be placed at these spots when the chip is streamed out.

====== ========================= ========================== =============
bank   ``u_sram_low`` (um)       ``u_sram_high`` (um)       orientation
====== ========================= ========================== =============
0      34.560, 112.320           34.560, 154.464            MY (FN)
1      75.762, 112.320           75.762, 154.464            MY (FN)
2      140.400, 112.320          140.400, 154.464           MY (FN)
3      181.602, 112.320          181.602, 154.464           MY (FN)
4      287.442, 112.320          287.442, 154.464           R0 (N)
5      328.590, 112.320          328.590, 154.464           R0 (N)
6      393.282, 112.320          393.282, 154.464           R0 (N)
7      434.430, 112.320          434.430, 154.464           R0 (N)
====== ========================= ========================== =============

The instance of bank b's low word is ``g_bank[b].u_bank.u_sram_low.u_macro``,
and the coordinates are its lower left corner in the top.

Pins
----

Every signal pin sits on the die edge at least 0.192 um from the next one.
The top's abstract covers M1 to M9 over the whole die, so no chip signal can
be routed across the block.

+-------------------------------------------+-------------+---------------------------------------------+-------+
| Interface                                 | Pins        | Edge                                        | Layer |
+===========================================+=============+=============================================+=======+
| core K: ``rtK_*``, ``clk_trcK``,          | 183 a core  | north edge for K = 0 to 3, south edge for   | M5    |
| ``rst_trcK_n``                            |             | K = 4 to 7, within partition K's column     |       |
|                                           |             | (core 0 from x = 33.5 to 89.2 um)           |       |
+-------------------------------------------+-------------+---------------------------------------------+-------+
| ``clk_prof``, ``rst_prof_n``,             | 249         | west edge, y = 2.0 to 298.1 um              | M4    |
| ``rst_cfg_n``, AXI4-Lite, export link,    |             |                                             |       |
| ``cfg_phase``, scan and test              |             |                                             |       |
+-------------------------------------------+-------------+---------------------------------------------+-------+
| ``VDD``, ``VSS``                          | 41 straps   | vertical straps over the whole die height   | M9    |
|                                           | each        |                                             |       |
+-------------------------------------------+-------------+---------------------------------------------+-------+

Inside the top, the partition has its 183 retire pins (``rt_*``, ``rt_drop``,
``clk_trc``, ``rst_trc_n``) on its retire edge and its other 153 pins on the
spine edge, all on M5. Its supply pins are 22 horizontal M6 straps a rail.


Power
=====

The block has one supply, ``VDD`` with ``VSS``, and no power switch. The
chip's grid connects to the top's M9 straps, which are the block's only
supply pins. The top's grid runs down to the rows and joins each partition
from M7 onto the partition's M6 straps.

+-----------+-------+-----------------------------+-----------+-----------+-----------------------------------------+
| Level     | Layer | Use                         | Width     | Pitch     | Note                                    |
+===========+=======+=============================+===========+===========+=========================================+
| partition | M1,   | rails along the cell rows   | 0.018 um  | row       |                                         |
|           | M2    |                             |           |           |                                         |
+-----------+-------+-----------------------------+-----------+-----------+-----------------------------------------+
| partition | M5    | vertical straps             | 0.12 um   | 4.32 um   |                                         |
+-----------+-------+-----------------------------+-----------+-----------+-----------------------------------------+
| partition | M6    | horizontal straps, the      | 0.288 um  | 4.32 um   |                                         |
|           |       | partition's supply pins     |           |           |                                         |
+-----------+-------+-----------------------------+-----------+-----------+-----------------------------------------+
| top       | M1,   | rails, M5 straps            | as the    | as the    | outside the partitions                  |
|           | M2,   |                             | partition | partition |                                         |
|           | M5    |                             |           |           |                                         |
+-----------+-------+-----------------------------+-----------+-----------+-----------------------------------------+
| top       | M6    | horizontal straps           | 0.288 um  | 8.64 um   | Half the partition's density leaves M6  |
|           |       |                             |           |           | to the crossbar over the register       |
|           |       |                             |           |           | files. The straps stop 0.1 um short of  |
|           |       |                             |           |           | each partition.                         |
+-----------+-------+-----------------------------+-----------+-----------+-----------------------------------------+
| top       | M7    | vertical straps, onto the   | 0.544 um  | 10.8 um   |                                         |
|           |       | partitions' M6              |           |           |                                         |
+-----------+-------+-----------------------------+-----------+-----------+-----------------------------------------+
| top       | M8    | horizontal straps           | 1.6 um    | 10.8 um   | no signals                              |
+-----------+-------+-----------------------------+-----------+-----------+-----------------------------------------+
| top       | M9    | vertical straps, the        | 1.6 um    | 10.8 um   | no signals, VDD and VSS 1.2 um apart    |
|           |       | block's supply pins         |           |           |                                         |
+-----------+-------+-----------------------------+-----------+-----------+-----------------------------------------+

The register files have their supply pins on M4 and are tied up to the top's
M5 straps.

IR drop
-------

Static IR drop may use 3% of the supply on each rail over both levels. The
partition's rails hang from the top's, so the two drops add at the
partition's cells, and the budget is shared as 1% in the partition and 2% in
the top. Sign-off computes each level's drop with the supply taken as ideal
at that level's own pins, at the typical supply of 0.7 V. The top's figure
therefore holds only if the chip's grid reaches all 41 M9 straps of each
rail, and the chip's own drop up to those straps comes on top of the 3%.

+-----------+--------+--------------------------+--------------------------+--------------------------------------------+
| Level     | Budget | VDD                      | VSS                      | Source                                     |
+===========+========+==========================+==========================+============================================+
| partition | 1%     | 0.152% (1.06 mV)         | 0.144% (1.01 mV)         | partition's release run at 9b46185         |
+-----------+--------+--------------------------+--------------------------+--------------------------------------------+
| top       | 2%     | 1.20% (8.42 mV)          | 1.56% (10.92 mV)         | top's release run at 9b46185 on T27        |
+-----------+--------+--------------------------+--------------------------+--------------------------------------------+
| sum       | 3%     | 1.36% (9.49 mV)          | 1.70% (11.92 mV)         | ``make ir-sum`` on the two runs            |
+-----------+--------+--------------------------+--------------------------+--------------------------------------------+

The drop of the top rests on the power of its register files, which is an
estimate (see below).

Consumption
-----------

+---------------------------+--------------------+-----------------------------------------------------+
| Item                      | Power              | Source                                              |
+===========================+====================+=====================================================+
| one partition             | 7.845 mW           | partition's release run at 9b46185, workload run,   |
|                           |                    | TT, functional mode                                 |
+---------------------------+--------------------+-----------------------------------------------------+
| one register file         | 2.5 mW (estimate)  | assumed by the top's sign-off (``macro_mw``), 40 mW |
|                           |                    | for the sixteen                                     |
+---------------------------+--------------------+-----------------------------------------------------+
| whole block               | 163.18 mW          | top's release run at 9b46185 on T27, which counts   |
|                           |                    | each partition with its own run's figure            |
+---------------------------+--------------------+-----------------------------------------------------+

The register file has only a typical view, so the 2.5 mW that sign-off adds
for each is an estimate, and with it every power and IR figure of the top.


Clocks
======

+------------------+--------------------------------+----------+------------------------------------------------+
| Clock            | Source                         | Period   | Relation                                       |
+==================+================================+==========+================================================+
| ``clk_prof``     | top port, from the cluster PLL | 833 ps   | runs the top's datapath and every partition's  |
|                  |                                |          | read side                                      |
+------------------+--------------------------------+----------+------------------------------------------------+
| ``clk_trc0`` to  | top ports, one from each core  | 833 ps   | asynchronous to ``clk_prof`` and to each       |
| ``clk_trc7``     |                                | at most  | other, and a core may stop its clock           |
+------------------+--------------------------------+----------+------------------------------------------------+
| ``clk_cfg``      | ``clk_prof`` divided by two    | 1666 ps  | synchronous to ``clk_prof``, no port           |
|                  | inside the top                 |          |                                                |
+------------------+--------------------------------+----------+------------------------------------------------+

The block was closed with 25 ps of setup and 8 ps of hold uncertainty on
every clock, so the jitter of the chip's clocks at the block's pins must fit
in that. ``clk_prof`` has one tree for the whole block, which enters at the
west edge and reaches the partitions and banks through thirteen trunk gates.
Each ``clk_trcK`` enters at core K's pins and clocks the top's retire
registers for core K and partition K's trace side.

Insertion delay
---------------

The clock report of ``make clock-report`` on T27 times the block flat, with
both levels' netlists and parasitics, and gives the latency from each clock
pin to every register clock pin as the mid of its early and late arrival.
A ``BUFx2`` drives each pin, as in the constraints.

============== ========= ======================= =======================
clock pin      registers SS (ps)                 FF (ps)
============== ========= ======================= =======================
``clk_prof``   18,252    538.8 to 589.1 (50.3)   324.6 to 359.8 (35.2)
``clk_cfg``    389       367.1 to 378.6 (11.5)   205.4 to 213.7 (8.4)
``clk_trc0``   5,545     234.6 to 246.3 (11.7)   143.5 to 150.5 (7.0)
``clk_trc1``   5,545     234.4 to 250.1 (15.7)   143.4 to 150.4 (7.0)
``clk_trc2``   5,545     234.6 to 247.2 (12.5)   143.6 to 150.6 (7.0)
``clk_trc3``   5,545     234.2 to 245.9 (11.7)   143.4 to 150.4 (7.0)
``clk_trc4``   5,545     239.2 to 252.4 (13.2)   145.9 to 152.9 (7.0)
``clk_trc5``   5,545     234.4 to 247.1 (12.7)   143.5 to 150.4 (7.0)
``clk_trc6``   5,545     233.9 to 245.8 (11.9)   143.3 to 150.3 (7.0)
``clk_trc7``   5,545     237.9 to 249.9 (12.0)   145.4 to 152.4 (7.0)
============== ========= ======================= =======================

Skew is in parentheses. ``clk_cfg`` has no pin and its figures count from
the ``clk_prof`` pin. The ``clk_prof`` count includes the eight partitions'
112 read-side registers each, and each ``clk_trcK`` count covers partition K's
5,362 trace registers and the top's 183 retire registers for core K. Every
figure is within the targets of *Quiraing-HPP specification* (650 ps for
``clk_prof``, 450 ps for ``clk_cfg`` and 380 ps for each ``clk_trcK``), and
*clk_prof trunk plan* breaks ``clk_prof`` down by trunk gate.

The timing views of T27 carry the same insertion as ``min_clock_tree_path``
and ``max_clock_tree_path`` on each clock pin. The table gives the rising
edge at an input transition of 20 ps (``make view-latency``), and the views
hold the range from 0 to 319 ps.

============== ============= ============= ============= =============
view pin       SS min (ps)   SS max (ps)   FF min (ps)   FF max (ps)
============== ============= ============= ============= =============
``clk_prof``   23.7          590.9         15.4          363.3
``clk_trc0``   220.2         241.5         137.7         151.2
``clk_trc1``   220.2         245.5         137.8         151.2
``clk_trc2``   220.4         243.1         137.9         151.4
``clk_trc3``   220.5         242.3         137.9         151.4
``clk_trc4``   225.5         248.5         140.4         153.9
``clk_trc5``   220.5         243.2         137.9         151.4
``clk_trc6``   220.3         241.9         137.8         151.3
``clk_trc7``   224.3         245.9         140.0         153.4
============== ============= ============= ============= =============

Note that the minimum at ``clk_prof`` is set by the divider's toggle
register, which is clocked at the root ahead of the tree (34.2 ps at SS in
the clock report, which does not count it as a sink). The earliest leaf of
the tree is at 538.8 ps. A chip tree that balanced on the minimum would
be off by about 515 ps, so the maximum, or the report's leaf range, is the
figure to balance against.

The partition's own views give the insertion of its internal trees, which the
top balanced against. At 20 ps they read 57.1 to 62.0 ps (``clk_prof``) and
160.8 to 178.7 ps (``clk_trc``) at SS, and 35.8 to 39.7 ps and 100.4 to
112.7 ps at FF (P7).

Divider and ``cfg_phase``
-------------------------

``clk_cfg`` comes from a toggle register at the root of the ``clk_prof``
tree, ahead of the trunk gates, and runs the AXI4-Lite slave and the
configuration registers. The block has no ``clk_cfg`` pin, so whatever drives
the AXI4-Lite port runs on ``clk_prof`` and follows ``cfg_phase``.

``cfg_phase`` is a registered ``clk_prof`` output that is high in each
``clk_prof`` cycle that a ``clk_cfg`` rising edge starts. A neighbour counts
a transfer at a ``clk_prof`` edge only if ``cfg_phase`` is high in the cycle
after that edge. For example, ``axil_awready`` stays high for one
``clk_cfg`` cycle, which the neighbour sees at two ``clk_prof`` edges.
Only the edge after which ``cfg_phase`` is high is the write handshake.
``cfg_phase`` keeps running through a reset of ``rst_prof_n`` alone. When
``rst_prof_n`` and ``rst_cfg_n`` are both asserted, ``clk_cfg`` and
``cfg_phase`` are low from the second ``clk_prof`` edge after that, until one
of them is released. At the first of those edges the divider can still
toggle.

In the timing views the AXI4-Lite arcs are referred to the ``clk_prof`` pin,
because ``clk_cfg`` is made inside the block. A chip that times the port from
the views alone therefore checks it against one ``clk_prof`` period (833 ps),
and not against the ``clk_cfg`` period (1666 ps) that the block was closed
for with 700 ps outside.

Test-mode bypass
----------------

With ``test_mode`` at 1, a mux after the toggle takes ``clk_prof`` in place
of the divided clock, so the ``clk_cfg`` registers shift on ``clk_prof``.
Four delay cells on the bypass leg stand in for the toggle's clock-to-output
and its inverter, so that ``clk_cfg`` keeps about its functional latency in
shift (*Timing constraints*, section Clocks). With ``scan_en`` at 1 every
trunk gate is open through its test enable.


Resets
======

Every reset pin is active low, asserted asynchronously and released through
a synchronizer on the clock of its domain. The logic behind it takes the
reset synchronously, so the clock must run during the reset for the reset to
act. The exception is ``rst_cfg_n``, which clears the AXI4-Lite ready and
valid outputs and the partition enables at once, with or without
``clk_cfg``. The block bounds each path from a reset pin to its synchronizer by one
period (833 ps), and the release needs no timing relation to any clock on
the chip's side.

+----------------+--------------------------+---------------------------------------------------------------+
| Pin            | Minimum assertion        | Reset alone, as seen at the ports                             |
+================+==========================+===============================================================+
| ``rst_prof_n`` | 16 ``clk_prof`` cycles   | ``exp_valid`` and ``exp_last`` are 0 from the second          |
|                |                          | ``clk_prof`` edge, a snapshot being sent is abandoned, and    |
|                |                          | ``exp_valid`` stays 0 until a new snapshot is requested. An   |
|                |                          | ``EXPORT`` or ``PERF_SNAP`` write in the reset or at the      |
|                |                          | first two edges after it is ignored. The count table and the  |
|                |                          | tracker are emptied.                                          |
|                |                          | Every core's lanes are ignored, and not counted as drops,     |
|                |                          | until its queue's flush ends, at most 32 ``clk_trcK`` plus 32 |
|                |                          | ``clk_prof`` cycles after release. ``clk_cfg``,               |
|                |                          | ``cfg_phase`` and the AXI4-Lite port keep running, and the    |
|                |                          | configuration registers keep their values.                    |
+----------------+--------------------------+---------------------------------------------------------------+
| ``rst_cfg_n``  | 8 ``clk_cfg`` cycles     | The AXI4-Lite ready and valid outputs are 0 from assertion    |
|                |                          | until two ``clk_cfg`` edges after release. The registers      |
|                |                          | return to their reset values, so every partition stops taking |
|                |                          | input and drains, and the drained records still reach the     |
|                |                          | banks, counted under the seed they were taken with. An enable |
|                |                          | that a partition had not seen yet rises again after release   |
|                |                          | until the partition shows it in its drained flag. The new     |
|                |                          | ``HASH_SEED`` reaches the partitions only once every one is   |
|                |                          | disabled and drained. The export link keeps running, and no   |
|                |                          | snapshot or counter copy is started.                          |
+----------------+--------------------------+---------------------------------------------------------------+
| ``rst_trcK_n`` | 16 ``clk_trcK`` cycles   | Core K's lanes are ignored, and not counted as drops, until   |
|                |                          | at most 32 ``clk_trcK`` plus 32 ``clk_prof`` cycles after     |
|                |                          | release. ``rtK_drop`` is 0 from the second ``clk_trcK`` edge  |
|                |                          | of the reset, and ``DROPS_K`` restarts from 0 at its next     |
|                |                          | snapshot. An enable that is up through the reset is still     |
|                |                          | seen after it, so partition K takes input again until the     |
|                |                          | enable falls, under the seed in place when the window opened. |
|                |                          | No other port is touched.                                     |
+----------------+--------------------------+---------------------------------------------------------------+

``rst_prof_n`` and ``rst_cfg_n`` asserted together also stop the divider, so
``clk_cfg`` is held low and the 8 ``clk_cfg`` cycles may never come. The
AXI4-Lite ready and valid outputs are 0 all the same, since they clear
asynchronously. A second synchronizer stage holds both domains in reset until
about 4 ``clk_prof`` cycles after the later of the two releases, and the
configuration logic takes its reset at the first ``clk_cfg`` edge after the
restart, before the ``clk_prof`` logic leaves reset. The resets may be
released in any order, and a request offered in the first cycle after
``rst_cfg_n`` rises waits and is then served.

No order of the resets is required. Each reset may be asserted alone, in
mid-traffic and at its minimum length, and the testbench covers each reset
alone, all of them together and a random start state (*Quiraing-HPP
specification*, section Verification). A port may be driven in the first
cycle after a release, since no port accepts a transfer while the logic
behind it is in reset. A simple power-up order is:

#. Start ``clk_prof`` and the core clocks with every reset asserted.
#. Hold ``rst_prof_n`` and ``rst_cfg_n`` for at least 16 ``clk_prof``
   cycles and each ``rst_trcK_n`` for at least 16 ``clk_trcK`` cycles, then
   release them in any order.
#. Write ``HASH_SEED`` and the rest of the configuration, and only then set
   ``PART_ENABLE`` and ``CTRL.enable``, because the partitions take a new
   ``HASH_SEED`` only while every partition is disabled and drained.

From a random power-up state ``rtK_drop`` may pulse once before the second
``clk_trcK`` edge of the reset, and that pulse is no drop. A partition's
trace side takes its reset only while its core's clock runs. Its enable
synchronizer has no reset and takes the cleared enable at the first two
``clk_trcK`` edges of the power-up reset. After
``rst_prof_n``, a stopped ``clk_trcK`` stalls partition K's read side alone,
until ``clk_trcK`` runs again. A partition whose clock is stopped keeps its
cache entries and drains, and shows drained in ``STATUS[K]``, only once the
clock runs again, so a new ``HASH_SEED`` reaches the partitions only then. An
enable raised while its core's clock is stopped stays up until the clock runs
and the partition has seen it, so the partition then takes input for a few
cycles, under the seed in place when the enable rose.


Test
====

Scan shift runs at 5 ns (200 MHz) on every clock pin, with both ``scan_en``
and ``test_mode`` at 1, and every reset pin held high. The synchronous
resets play no part in shift, because a scan flop takes its scan input
whenever ``scan_en`` is 1. Every flop but the divider's toggle and the 22
flops that clear asynchronously on ``rst_cfg_n`` is in a chain, every chain
stays in one clock domain, and no chain has a lockup latch. In functional mode both pins
must be 0.

============ ============= ============= ====================================================
mode         ``scan_en``   ``test_mode`` effect
============ ============= ============= ====================================================
functional   0             0             divider on, trunk gates follow their enables
shift        1             1             divider bypassed, every gate open, scan inputs
                                         selected
============ ============= ============= ====================================================

The kit's scan flop has only an inverted output, so a chain of odd length
returns its data inverted at ``scan_out``. Each chain uses ``scan_in[n]`` and
``scan_out[n]`` on the west edge and shifts on the clock pin given.

======== ============================================== ============================ ======== =========
chain n  flops                                          shift clock                  length   inverted
======== ============================================== ============================ ======== =========
2K       partition K, trace side                        ``clk_trcK``                 5,362    no
2K+1     partition K, read side                         ``clk_prof``                 112      no
16+K     top's retire registers for core K              ``clk_trcK``                 183      yes
24       ``clk_cfg`` registers and the AXI4-Lite slave  ``clk_prof`` through bypass  367      yes
25       top's ``clk_prof`` registers                   ``clk_prof``                 2,477    yes
26       top's ``clk_prof`` registers                   ``clk_prof``                 2,469    yes
27       top's ``clk_prof`` registers                   ``clk_prof``                 2,484    no
28       top's ``clk_prof`` registers                   ``clk_prof``                 2,475    yes
29       top's ``clk_prof`` registers                   ``clk_prof``                 2,476    no
30       top's ``clk_prof`` registers                   ``clk_prof``                 2,479    yes
31       top's ``clk_prof`` registers                   ``clk_prof``                 2,480    no
======== ============================================== ============================ ======== =========

K runs from 0 to 7. The lengths are the stitcher's reports of P7 and T27. A
full load takes 5,362 shifts, 26.8 us at 5 ns. ``make scan-flush`` shifted
every chain of T27 at its reported length, in both orders of the clock edges
(*Scan chains*). Flat timing of T27 in shift mode shows +1526.4 ps of setup
slack at SS and +4.8 ps of hold slack at FF (``make flat-timing``).

Only shift is timed and simulated. Capture (``test_mode`` at 1 and
``scan_en`` at 0) has no constraints and was not simulated, and ``scan_en``
is held constant in both timed modes, so its own switching is not timed
either.


Timing
======

+----------------------------------------+--------------------+--------------------+----------------------------------------+
| Check                                  | Setup, SS          | Hold, FF           | Source                                 |
+========================================+====================+====================+========================================+
| partition, every mode and corner       | +23.3 ps           | +10.4 ps           | partition's release run at 9b46185     |
+----------------------------------------+--------------------+--------------------+----------------------------------------+
| top with the partition's views, flow   | +11.85 ps          | +7.66 ps           | ECO log of T27                         |
| extraction                             |                    |                    |                                        |
+----------------------------------------+--------------------+--------------------+----------------------------------------+
| flat across both levels, functional    | +11.8 ps           | +4.8 ps            | ``make flat-timing`` on T27            |
+----------------------------------------+--------------------+--------------------+----------------------------------------+
| top with the partition's views,        | +14.0 ps           | +7.3 ps            | top's release run at 9b46185 on T27    |
| sign-off, functional                   |                    |                    |                                        |
+----------------------------------------+--------------------+--------------------+----------------------------------------+

The corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with 5% OCV on every
cell and net. The TT views (0.70 V, 25 C) are there for power. The kit has
one set of RC rules, so the three SPEF files of a level are the same.


Hand-off
========

``make handoff`` builds the views that are out of date, lists those of each
level and fails on any that is missing or empty. They land in the build folder
(``build/``, a link to a folder outside the checkout), except the
constraints, which are part of the repository. On a clean checkout of
d345ad0 with an empty build folder, the partition took 3 minutes and the
top 11 more, and both layouts came out byte for byte as P6 and T23
(runs/handoff.txt). The release clone of 1.1 built both levels from an empty
build folder at e24554d in the same way, and its P6 and T25 were byte for byte
those of the working build then. ``make handoff`` was not run again on them.

+--------------+-----------------------------------------------+----------------------------------------------+
| View         | Partition                                     | Top                                          |
+==============+===============================================+==============================================+
| GDS          | ``build/hpp_part/final.gds``                  | ``build/hpp_top/final.gds``                  |
+--------------+-----------------------------------------------+----------------------------------------------+
| LEF abstract | ``build/hpp_part/views_final/hpp_part.lef``   | ``build/hpp_top/views_final/hpp_top.lef``    |
+--------------+-----------------------------------------------+----------------------------------------------+
| Liberty, SS  | ``build/hpp_part/views_final/hpp_part_ss.lib``| ``build/hpp_top/views_final/hpp_top_ss.lib`` |
+--------------+-----------------------------------------------+----------------------------------------------+
| Liberty, FF  | ``build/hpp_part/views_final/hpp_part_ff.lib``| ``build/hpp_top/views_final/hpp_top_ff.lib`` |
+--------------+-----------------------------------------------+----------------------------------------------+
| Liberty, TT  | ``build/hpp_part/views_final/hpp_part_tt.lib``| ``build/hpp_top/views_final/hpp_top_tt.lib`` |
+--------------+-----------------------------------------------+----------------------------------------------+
| netlist      | ``build/hpp_part/final.v``                    | ``build/hpp_top/final.v``                    |
+--------------+-----------------------------------------------+----------------------------------------------+
| SPEF         | ``build/hpp_part/parasitics/CORNER.spef``     | ``build/hpp_top/parasitics/CORNER.spef``     |
|              | for ``ss``, ``ff`` and ``tt``                 | for ``ss``, ``ff`` and ``tt``                |
+--------------+-----------------------------------------------+----------------------------------------------+
| SDC, func    | ``constraints/hpp_part.func.sdc``             | ``constraints/hpp_top.func.sdc``             |
+--------------+-----------------------------------------------+----------------------------------------------+
| SDC, shift   | ``constraints/hpp_part.shift.sdc``            | ``constraints/hpp_top.shift.sdc``            |
+--------------+-----------------------------------------------+----------------------------------------------+
| SDC, common  | ``constraints/hpp_part.common.sdc``           | ``constraints/hpp_top.common.sdc``           |
+--------------+-----------------------------------------------+----------------------------------------------+

The top's set describes the whole block. Its LEF, Liberty and GDS include
the eight partitions, so the chip needs only that set to place, time and
stream out the block. The partition's set serves two other uses. Its netlist
defines the module ``hpp_part``, which the top's ``final.v`` instantiates
eight times without defining it, and its SPEF annotates each copy when the
block is timed flat, as *Flat timing and clock report* shows
(``read_spef -path u_part3``).

The views are written from the functional constraints with no driving cell
on the ports. Each mode file of the SDC sets its figures and then reads the
common file of its level, which in turn sources the sign-off command's SDC
procedures (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``. The
constraints can therefore be read as they are only where the sign-off
command is installed. The top's file also defines ``clk_cfg`` on the pin
``u_clk_div.u_clk_out/Y``, and stops with an error if the netlist lacks it.

The top's GDS holds the top's routed layout with the kit's cells and the
partition's GDS of P7 merged in, as one ``hpp_part`` cell placed eight times.
The register files stay empty cells, because the kit gives
``fakeregfile_128x64`` a LEF and a typical Liberty view but no layout, and
the chip must supply their layout at the places listed above. Sign-off's DRC
and LVS took them as black boxes with their LEF pins. A simulation of the
netlist needs the project's model of the register file
(``rtl/macro/fakeregfile_128x64.sv``), because the kit's Verilog for it has
the wrong ports.

Estimates
---------

The register file has only a typical view. Every path through it is timed
from that view at every corner, with a 10% derate in place of 5%, which
turns its 218 ps clock-to-output into 240 ps. These figures rest on it and
are therefore estimates:

* the timing of the banks from the SRAM read data to the write-back
  register, one of the three paths that set the clock
* the block's power, with 2.5 mW for each register file
* the top's IR drop and the sum over both levels, which follow from that
  power

Every port is registered at the boundary, so no port arc in the views passes
through a register file. The partition holds no register file, and none of
its figures is an estimate of this kind.

Known weaknesses
----------------

Two of sign-off's layout checks are partial. The kit has no LVS deck, so LVS
traces the GDS's metal and vias to the cells' pins and extracts no device.
The DRC deck runs on a random sample of windows, and leaves aside markers in
rules that the kit's stock blocks break too.

=================================== ============================= ============================
check                               partition, release run at     top, release run at
                                    9b46185 on P7                 9b46185 on T27
=================================== ============================= ============================
DRC windows checked                 36 of 100                     279 of 1,395                
DRC markers not judged              20,586 in 11 rules            209,886 in 17 rules         
mutants caught by the own bench     28 of 30, 18 of 20            26 of 30, 20 of 20
=================================== ============================= ============================

These weaknesses are known and were not mended:

* Two mutants survive the top's bench with its extra bench in every run
  since 423fde9, the last being ``make signoff-design`` on the mended RTL
  at e24554d, and no test can catch them (*Mutant
  survivors and their tests*). One inverts a bit of the reset hold
  counter's decrement and still gives four cycles of hold from every reset.
  The other drops the reset of partition 2's read pointer, which deadlocks
  that queue only from some random power-up states of the flattened netlist
  and from none in the RTL.
* The directed cases of design review items A1 and S3 run outside the
  design's bench list, in sign-off's extra bench, which a release run does
  not count (*Quiraing-HPP design review*). A1's deadlock can arise only while ``clk_prof`` is slower
  than the partition's clock, so its test runs ``clk_prof`` slow. The
  window was reached at 8 read side edges in 6 of its 12 slow sweeps, counted
  in ``make bench-review-cases`` only; sign-off's extra bench does not count
  it.
* The slow view of the partition (P7) states a minimum ``clk_trc`` period of
  832.997 ps, so a timer that checks the partitions against that view finds
  only 0.003 ps to spare at 833 ps. The figure is not a path's. Written with
  ``clk_trc`` at 700, 833 and 1,000 ps (``make view-period`` on P7), the view
  states 814.645, 832.997 and 975.174 ps, while the timer's own
  minimum-period report gives 814.64 ps at each. Only at 700 ps, which the
  paths do not meet, is the view's figure theirs. The partition's trace
  paths therefore have about 18.4 ps in hand at SS by the timer of the
  layout (the whole sign-off run at 790075e measured +13.6 ps).
* Flat hold at FF is +4.8 ps in both modes (T27), although the top's own
  repair aims at a hold margin of 5 ps against its own extraction.
* In T27 the repair on the global routes found 14,573 nets into or over the
  partitions and register files that needed sharper edges, and inserted
  14,545 buffers in 13,776 nets (route log), where the same step in T18
  buffered 4 nets. The top's cells grew with it. No limit of the design
  asks for these buffers. The layout tool's warning names them as its own
  crosstalk buffering, which it does on global-route estimates only (``make
  edge-repair-probe``). T18's route stage balanced the clock branches before
  that repair and ended the balance with a detailed placement that moved its
  pads, which left the repair on placement estimates; on T23's clock-tree
  database the repair after that balance buffers no net, and after the
  balance and a fresh global-route estimate it buffers 14,073 (``make
  edge-repair-steps``, tools/README.rst).
* In CI the routed top is judged by flat timing, the equivalence proof and
  the router's reports, not by sign-off's timing audits, which took 160
  minutes at the top on T18 (run at e6b9bd1).
* ``STATUS[K]`` can read 1 while partition K's enable is up and not yet seen
  by the partition. Software that clears an enable and polls ``STATUS`` at
  once should first wait a few trace cycles of the slowest core.
