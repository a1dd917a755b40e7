====================
clk_prof trunk plan
====================

``clk_prof`` enters at the west edge, in the middle of the spine, and runs
east along the spine as a trunk on M6 with double width and double spacing.
It has one tap for the west region and one per column, and all five taps are
balanced to one trunk latency of about 250 ps. Thirteen trunk gates sit at the
taps, so an idle core or a disabled profiler stops the clock close to the
root. This plan was made before the tree was built. In the plan sections
(Trunk and taps, Gates, Enable timing and Other clocks) the latencies are
targets and the positions are estimates from the first floorplan (a die of
about 540 x 310 um with the spine from y = 117 um to y = 192 um). The
measured figures in the later sections are from run T27 unless another run
is named.


Trunk and taps
==============

The clock root and the divider sit at the west edge at about y = 155 um. The
divider is clocked at the root ahead of the taps and drives only its own
toggle and the ``clk_cfg`` tree, which stays inside the west region.
``cfg_phase`` comes from a leaf flop at the west edge.

The taps sit on the trunk at the middle of each region. Column 3's tap is the
farthest from the root and sets the trunk latency, and the nearer taps are
padded to match it.

+----------+---------------------+----------------+
| Tap      | Position (estimate) | Latency target |
+==========+=====================+================+
| west     | x = 42 um           | 250 ps         |
+----------+---------------------+----------------+
| column 0 | x = 137 um          | 250 ps         |
+----------+---------------------+----------------+
| column 1 | x = 254 um          | 250 ps         |
+----------+---------------------+----------------+
| column 2 | x = 371 um          | 250 ps         |
+----------+---------------------+----------------+
| column 3 | x = 488 um          | 250 ps         |
+----------+---------------------+----------------+

From each tap, a gate and a local tree carry the clock to its region. Each
``clk_prof`` leaf, those inside the partitions included, has a target of about
530 ps, which leaves 120 ps below the 650 ps insertion limit. A partition's
own tree is part of its hardened layout, so the top balances the branch to
each partition against the insertion delay that the partition's timing view
gives.


Gates
=====

Each gate is an ``hpp_clk_gate`` around an ICG cell, takes ``scan_en`` on its
test enable, and sits at its tap on the ungated trunk.

+------------------+-------+----------------+---------------------------------------------------+
| Gate             | Count | Place          | Clocks                                            |
+==================+=======+================+===================================================+
| ``gate_part[k]`` | 8     | column k mod 4 | partition k's ``clk_prof`` and its ingress buffer |
+------------------+-------+----------------+---------------------------------------------------+
| ``gate_pair[c]`` | 4     | column c       | banks 2c and 2c+1, their arbiters, chain stage c  |
+------------------+-------+----------------+---------------------------------------------------+
| ``gate_topk``    | 1     | west region    | tracker and export                                |
+------------------+-------+----------------+---------------------------------------------------+

So column c holds the gates of partitions c and c+4 and of bank pair c. The
enable of each gate is listed in *Quiraing-HPP specification*, section
*Clock trunk and gates*.

The ungated region holds the activity logic in the columns, the sweep timer,
the free-running cycle and idle counters with their snapshot registers, and
the reset synchronizers, together with the divider at the root. That is well
under 1,000 flops against more than 10,000 behind the gates (the owed counts
alone are 4,096 and the ingress buffers about 4,500), so about 90% or more of
the ``clk_prof`` flops are gated (estimate), against the required 85%.


Enable timing
=============

An enable launches from a leaf at about 530 ps and is captured by the ICG at
its tap at about 250 ps. There is no flop at the tap, because such a flop
would sit 280 ps early in the ungated region. The ICG samples its enable at
the next rising edge at the tap, so the enable path is a clock-gating check
with this budget at SS:

+--------------------------------------+-----------+
| Item                                 | ps        |
+======================================+===========+
| period                               | 833       |
+--------------------------------------+-----------+
| leaf latency less tap latency        | -280      |
+--------------------------------------+-----------+
| uncertainty                          | -25       |
+--------------------------------------+-----------+
| ICG setup (estimate)                 | -30       |
+--------------------------------------+-----------+
| OCV on the unshared paths (estimate) | -50       |
+--------------------------------------+-----------+
| budget from the launching clock edge | about 450 |
+--------------------------------------+-----------+

The budget covers the launching flop's clock-to-output, the enable logic and
the wire to the gate. At FF the leaf and tap are closer (about 157 ps apart,
an estimate), so the setup budget grows. Hold is met by construction, because
the enable launches from a leaf later than the edge at the tap that closes the
ICG's latch.

The longest enable paths are expected to be the ingress head terms, which run
from every column to each bank pair's gate (up to three columns, about
350 um), and the sweep tick from the timer in the west region to column 3
(about 450 um). If these miss the budget at placement, a copy of the tick
register is placed in each column.


Other clocks
============

+--------------+------------------+-------------+------------------------------------------------+
| Clock        | Insertion target | Skew target | Tree                                           |
+==============+==================+=============+================================================+
| ``clk_cfg``  | 450 ps           | 60 ps       | from the divider at the root, west region only |
+--------------+------------------+-------------+------------------------------------------------+
| ``clk_trcK`` | 380 ps           | 60 ps       | from core K's port on the long edge, through   |
|              |                  |             | the top's retire registers into partition K    |
+--------------+------------------+-------------+------------------------------------------------+


Targets and measured figures by region
======================================

A region is the set of flops behind one trunk gate, or on the ungated trunk.
The skew target is 60 ps within a region and 120 ps over the block. The
measured figures come from the clock report (``make clock-report``) of run
T27, timed flat across both levels with each level's extracted parasitics,
one corner a session. The gate column is the arrival at the trunk gate's
clock pin, which follows the tap and the branch pads in front of the gate.
It is the tap column of the report (``build/flat/clock_ss.txt`` and
``clock_ff.txt``) rounded to whole ps with a half going to the even figure,
so partition 0's gate, which reads 352.5 ps at SS, is given as 352.
Leaf figures are the mid-point of the early and late arrival at each
register's clock pin, the partitions' registers included.

Every target is met at both corners. The leaves sit 9 to 59 ps later than
the first target of 530 ps, because the trunk was cut into pieces of at most
60 um to make it scale with the corner (taps at 315 to 331 ps at SS in run
T14, against 250 ps), and the branches are padded towards the latest one.
``clk_cfg`` measured 367 to 379 ps at SS and 205 to 214 ps at FF, and each
``clk_trcK`` 234 to 252 ps at SS, within their targets. Of the 18,252
``clk_prof`` registers, 17,281 (94.7%) sit behind trunk gates, and no cell
is SLVT.

.. list-table::
   :header-rows: 2
   :widths: 14 14 8 8 8 8 10 8 8 10 8

   * - Region
     - Gate place
     - Tap target
     - Leaf target
     - Skew target
     - SS
     -
     -
     - FF
     -
     -
   * -
     -
     - ps
     - ps
     - ps
     - gate
     - leaf
     - skew
     - gate
     - leaf
     - skew
   * - ungated
     - none (trunk)
     - 250
     - 530
     - 60
     - -
     - 564 to 582
     - 17
     - -
     - 343 to 356
     - 13
   * - tracker and export
     - west region
     - 250
     - 530
     - 60
     - 368
     - 559 to 573
     - 14
     - 223
     - 338 to 352
     - 14
   * - partition 0
     - column 0
     - 250
     - 530
     - 60
     - 352
     - 568 to 587
     - 18
     - 214
     - 344 to 357
     - 12
   * - partition 4
     - column 0
     - 250
     - 530
     - 60
     - 327
     - 567 to 582
     - 15
     - 199
     - 347 to 359
     - 13
   * - bank pair 0
     - column 0
     - 250
     - 530
     - 60
     - 346
     - 539 to 570
     - 31
     - 210
     - 325 to 348
     - 23
   * - partition 1
     - column 1
     - 250
     - 530
     - 60
     - 405
     - 578 to 589
     - 11
     - 247
     - 349 to 360
     - 11
   * - partition 5
     - column 1
     - 250
     - 530
     - 60
     - 375
     - 552 to 577
     - 25
     - 230
     - 333 to 350
     - 18
   * - bank pair 1
     - column 1
     - 250
     - 530
     - 60
     - 353
     - 556 to 578
     - 22
     - 217
     - 338 to 354
     - 15
   * - partition 2
     - column 2
     - 250
     - 530
     - 60
     - 412
     - 580 to 587
     - 7
     - 254
     - 351 to 358
     - 7
   * - partition 6
     - column 2
     - 250
     - 530
     - 60
     - 384
     - 551 to 575
     - 24
     - 238
     - 336 to 352
     - 16
   * - bank pair 2
     - column 2
     - 250
     - 530
     - 60
     - 318
     - 548 to 576
     - 28
     - 199
     - 336 to 354
     - 19
   * - partition 3
     - column 3
     - 250
     - 530
     - 60
     - 378
     - 543 to 573
     - 30
     - 237
     - 335 to 359
     - 24
   * - partition 7
     - column 3
     - 250
     - 530
     - 60
     - 382
     - 559 to 575
     - 16
     - 240
     - 344 to 358
     - 14
   * - bank pair 3
     - column 3
     - 250
     - 530
     - 60
     - 312
     - 543 to 573
     - 30
     - 198
     - 341 to 359
     - 18
   * - whole block
     - all regions
     - 250
     - 530
     - 120
     - -
     - 539 to 589
     - 50
     - -
     - 325 to 360
     - 35

The ungated region's leaves sit in the west region and in every column, so
its skew is measured over all of them. The whole-block skew is taken over
every ``clk_prof`` leaf, the partitions' included.


Gate latency
============

From the port to each tap the trunk is the same chain of BUFx16f cells in
every run since T14, and each tap arrives within about 3 ps of T14's. What
moves a gate is the number of cells between its tap and its clock pin: the
levels of the tap's own tree and the branch pads in front of the gate. Each of
these cost 18 to 26 ps at SS in the gates that moved between T14 and T18, and
the branch balance adds pads in such steps until a branch is within half a
step of the latest one. One pad more or less at a gate therefore follows from
a few ps of aim.

So the gates of run T18 did not move by 25 ps as a whole. Compared with T14,
five gates came 18 to 26 ps later, each through one more pad or tree level,
five stayed within 5 ps and three came 16 to 24 ps earlier, each through one
fewer. The mean moved by 5 ps at SS and 3.5 ps at FF. The aim rose from 610 to
622 ps at the tree and from 645 to 664 ps on the global routes, because the
top's placement changed with the partition's views after the repair price
went up. No trunk cell was resized or moved, and the denser M8 and M9 straps
changed the trunk's wire delay by 3 ps or less.

The global-route balance then turned out to be the weak step. Its estimates
read the branches 80 to 125 ps later than their routed latency, and not by
the same amount each. In run T19 it took bank pair 3's branch for the latest
at 713 ps, padded every other branch by 25 to 80 ps, and left the leaves at
up to 666 ps against the 650 ps target, with the region means 57 ps apart.
Less the pads that it added, they were about 27 ps apart. The branches are now balanced
after routing, on the extracted wires in the ECO stage, and a branch gets
only the whole pads that keep it at or below the latest one. In run T27 the
extracted branch means came within 33.5 ps of each other (593.5 to 627.0 ps
at SS in the ECO log), and this balance added one pad to each of two
branches, those of the gates of partitions 0 and 1. In run T26, whose gate
table follows below, it added one pad to each of the gates of bank pair 0,
partitions 0 and 5 and the tracker and export. The Branch pads column of that
table counts only the pads of the tree stage's balance (``branch_pad_*`` in
the netlist), so these four gates have one pad more than the column gives.

``clk_cfg`` also came about 85 ps earlier between T19 and T27. Synthesis
renames the inverter and the bypass mux between the toggle and the output
buffer, so the move of the divider's cells to the root missed them, and in run
T19 the mux drove 3.8 fF of wire to the output buffer. Both are now placed at
the root, and the mux and the output buffer, which carry ``clk_cfg`` in both
modes, are LVT cells of the same size.

Each gate's enable is checked as a clock-gating setup and hold check at the
ICG's enable pin. The table gives the gate arrival and that slack in the
functional mode of run T26, from flat sessions of one corner each with both
levels' extracted parasitics. It was not measured again on T27, whose gate
arrivals are in the region table above. The gate arrival is the tap column
of T26's clock report, rounded as in the region table, so partition 5's
gate, which read 245.5 ps at FF, is given as 246. On T27 the least enable
slack at SS is 12.6 ps of setup, at bank pair 3's gate (``make
flat-timing``).

+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| Gate               | SS arrival (ps) | FF arrival (ps) | Tap tree levels | Branch pads | SS setup (ps) | SS hold (ps) | FF setup (ps) | FF hold (ps) |
+====================+=================+=================+=================+=============+===============+==============+===============+==============+
| bank pair 0        | 354             | 215             | 1               | 0           | 58.1          | 435.2        | 396.9         | 242.4        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| bank pair 1        | 378             | 231             | 1               | 2           | 63.3          | 432.1        | 393.4         | 236.5        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| bank pair 2        | 369             | 229             | 1               | 2           | 67.8          | 416.2        | 411.3         | 220.3        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| bank pair 3        | 340             | 215             | 1               | 1           | 53.2          | 461.5        | 394.4         | 254.8        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 0        | 354             | 215             | 1               | 0           | 114.3         | 397.3        | 414.3         | 212.0        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 1        | 401             | 245             | 2               | 2           | 126.5         | 404.7        | 423.0         | 212.4        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 2        | 400             | 246             | 2               | 2           | 81.2          | 408.4        | 423.9         | 213.4        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 3        | 359             | 226             | 2               | 1           | 98.6          | 395.9        | 402.6         | 212.8        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 4        | 354             | 215             | 1               | 1           | 89.0          | 376.9        | 403.6         | 200.0        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 5        | 403             | 246             | 1               | 2           | 132.9         | 358.1        | 424.1         | 192.3        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 6        | 395             | 243             | 2               | 2           | 112.3         | 384.6        | 413.1         | 201.9        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 7        | 359             | 226             | 2               | 1           | 77.2          | 389.2        | 392.7         | 209.1        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| tracker and export | 395             | 239             | 1               | 2           | 128.5         | 321.7        | 425.9         | 167.2        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+

In T26 the worst setup paths at SS of bank pairs 0 and 2 start at the owed-count
registers of a bank, and those of bank pairs 1 and 3 at an ingress head
request. For the tracker and export the worst path starts at the sweep tick,
for partition 2 at the ingress buffer count of its core, and for the other
partition gates at the activity hold counter. Every check passes, setup with
53 ps or more at SS and hold with 167 ps or more at FF.
