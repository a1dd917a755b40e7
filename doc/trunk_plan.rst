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
measured figures in the later sections are from run T23 unless another run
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
T23, timed flat across both levels with each level's extracted parasitics,
one corner a session. The gate column is the arrival at the trunk gate's
clock pin, which follows the tap and the branch pads in front of the gate.
Leaf figures are the mid-point of the early and late arrival at each
register's clock pin, the partitions' registers included.

Every target is met at both corners. The leaves sit 27 to 82 ps later than
the first target of 530 ps, because the trunk was cut into pieces of at most
60 um to make it scale with the corner (taps at 315 to 331 ps at SS in run
T14, against 250 ps), and the branches are padded towards the latest one.
``clk_cfg`` measured 377 to 386 ps at SS and 212 to 220 ps at FF, and each
``clk_trcK`` 226 to 254 ps at SS, within their targets. Of the 18,244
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
     - 580 to 599
     - 19
     - -
     - 349 to 368
     - 19
   * - tracker and export
     - west region
     - 250
     - 530
     - 60
     - 390
     - 562 to 580
     - 18
     - 235
     - 335 to 351
     - 16
   * - partition 0
     - column 0
     - 250
     - 530
     - 60
     - 369
     - 570 to 605
     - 35
     - 224
     - 344 to 365
     - 21
   * - partition 4
     - column 0
     - 250
     - 530
     - 60
     - 367
     - 582 to 590
     - 8
     - 222
     - 351 to 356
     - 5
   * - bank pair 0
     - column 0
     - 250
     - 530
     - 60
     - 386
     - 580 to 612
     - 32
     - 234
     - 348 to 373
     - 25
   * - partition 1
     - column 1
     - 250
     - 530
     - 60
     - 417
     - 593 to 597
     - 4
     - 254
     - 357 to 362
     - 5
   * - partition 5
     - column 1
     - 250
     - 530
     - 60
     - 422
     - 581 to 598
     - 18
     - 256
     - 350 to 365
     - 15
   * - bank pair 1
     - column 1
     - 250
     - 530
     - 60
     - 375
     - 565 to 580
     - 14
     - 229
     - 343 to 352
     - 8
   * - partition 2
     - column 2
     - 250
     - 530
     - 60
     - 412
     - 567 to 592
     - 25
     - 252
     - 342 to 361
     - 19
   * - partition 6
     - column 2
     - 250
     - 530
     - 60
     - 412
     - 575 to 591
     - 17
     - 253
     - 348 to 361
     - 13
   * - bank pair 2
     - column 2
     - 250
     - 530
     - 60
     - 387
     - 569 to 602
     - 34
     - 238
     - 345 to 370
     - 26
   * - partition 3
     - column 3
     - 250
     - 530
     - 60
     - 384
     - 581 to 601
     - 20
     - 239
     - 356 to 368
     - 12
   * - partition 7
     - column 3
     - 250
     - 530
     - 60
     - 402
     - 583 to 604
     - 21
     - 251
     - 360 to 375
     - 15
   * - bank pair 3
     - column 3
     - 250
     - 530
     - 60
     - 360
     - 557 to 582
     - 25
     - 226
     - 340 to 362
     - 21
   * - whole block
     - all regions
     - 250
     - 530
     - 120
     - -
     - 557 to 612
     - 55
     - -
     - 335 to 375
     - 40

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
only the whole pads that keep it at or below the latest one. In run T23 the
extracted branch means came within 35 ps of each other, and this balance
added one pad to each of four branches, those of the gates of bank pair 0
and partitions 1, 4 and 5. The Branch pads column of the gate table below
counts only the pads of the tree stage's balance (``branch_pad_*`` in the
netlist), so each of these four gates has one pad more than the column
gives.

``clk_cfg`` also came about 70 ps earlier between T19 and T23. Synthesis
renames the inverter and the bypass mux between the toggle and the output
buffer, so the move of the divider's cells to the root missed them, and in run
T19 the mux drove 3.8 fF of wire to the output buffer. Both are now placed at
the root, and the mux and the output buffer, which carry ``clk_cfg`` in both
modes, are LVT cells of the same size.

Each gate's enable is checked as a clock-gating setup and hold check at the
ICG's enable pin. The table gives the gate arrival and that slack in the
functional mode of run T23, from flat sessions of one corner each with both
levels' extracted parasitics. The gate arrival is the tap column of the
clock report (``build/flat/clock_ss.txt`` and ``clock_ff.txt``), rounded to
whole ps with a half going to the even figure, as in the region table.
Partition 5's gate reads 421.5 ps at SS and 256.5 ps at FF there, which both
tables give as 422 and 256.

+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| Gate               | SS arrival (ps) | FF arrival (ps) | Tap tree levels | Branch pads | SS setup (ps) | SS hold (ps) | FF setup (ps) | FF hold (ps) |
+====================+=================+=================+=================+=============+===============+==============+===============+==============+
| bank pair 0        | 386             | 234             | 3               | 0           | 55.7          | 441.7        | 393.3         | 239.3        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| bank pair 1        | 375             | 229             | 1               | 2           | 61.7          | 460.6        | 395.5         | 250.8        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| bank pair 2        | 387             | 238             | 1               | 3           | 60.4          | 436.6        | 405.2         | 229.1        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| bank pair 3        | 360             | 226             | 1               | 2           | 62.8          | 452.7        | 388.7         | 245.6        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 0        | 369             | 224             | 2               | 1           | 86.8          | 375.9        | 399.4         | 203.2        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 1        | 417             | 254             | 2               | 2           | 99.8          | 394.7        | 431.4         | 206.6        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 2        | 412             | 252             | 2               | 3           | 97.7          | 379.7        | 415.3         | 198.6        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 3        | 384             | 239             | 1               | 3           | 74.8          | 364.7        | 402.3         | 195.1        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 4        | 367             | 222             | 2               | 0           | 115.0         | 389.8        | 413.5         | 211.1        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 5        | 422             | 256             | 2               | 2           | 134.1         | 353.2        | 436.4         | 186.9        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 6        | 412             | 253             | 2               | 3           | 95.7          | 416.7        | 414.1         | 218.5        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| partition 7        | 402             | 251             | 2               | 3           | 95.5          | 348.4        | 413.7         | 184.0        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+
| tracker and export | 390             | 235             | 1               | 3           | 76.7          | 353.0        | 395.8         | 188.2        |
+--------------------+-----------------+-----------------+-----------------+-------------+---------------+--------------+---------------+--------------+

The worst setup paths start at the owed-count registers of a bank for the
pair gates, and at the activity hold counter, the profiler reset or the
sweep tick for the others. Every check passes, setup with 55 ps or more at
SS and hold with 184 ps or more at FF.
