====================
clk_prof trunk plan
====================

``clk_prof`` enters at the west edge, in the middle of the spine, and runs
east along the spine as a trunk on M6 with double width and double spacing.
It has one tap for the west region and one per column, and all five taps are
balanced to one trunk latency of about 250 ps. Thirteen trunk gates sit at the
taps, so an idle core or a disabled profiler stops the clock close to the
root. This plan was made before the tree was built. All latencies below are
targets, and all positions are estimates from the first floorplan (a die of
about 540 x 310 um with the spine from y = 117 um to y = 192 um).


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
the wire to the gate. At FF the leaf and tap are closer (about 157 ps apart),
so the setup budget grows. Hold is met by construction, because the enable
launches from a leaf later than the edge at the tap that closes the ICG's
latch.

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
T18, timed flat across both levels with each level's extracted parasitics,
one corner a session. The gate column is the arrival at the trunk gate's
clock pin, which follows the tap and the branch pads in front of the gate.
Leaf figures are the mid-point of the early and late arrival at each
register's clock pin, the partitions' registers included.

Every target is met at both corners. The leaves sit 35 to 95 ps later than
the first target of 530 ps, because the trunk was cut into pieces of at most
60 um to make it scale with the corner (taps at 315 to 331 ps at SS in run
T14, against 250 ps), and every branch is padded to the latest one. The gates
of run T18 sit about 25 ps later than those of T14, a shift that was not
traced further. ``clk_cfg`` measured 392 to 398 ps at SS and 215
to 220 ps at FF, and each ``clk_trcK`` 209 to 237 ps at SS, within their
targets. Of the 18,244 ``clk_prof`` registers, 17,281 (94.7%) sit behind
trunk gates, and no cell is SLVT.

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
     - 594 to 624
     - 30
     - -
     - 364 to 374
     - 10
   * - tracker and export
     - west region
     - 250
     - 530
     - 60
     - 418
     - 592 to 609
     - 17
     - 253
     - 355 to 369
     - 14
   * - partition 0
     - column 0
     - 250
     - 530
     - 60
     - 394
     - 578 to 588
     - 9
     - 239
     - 349 to 356
     - 7
   * - partition 4
     - column 0
     - 250
     - 530
     - 60
     - 377
     - 569 to 594
     - 26
     - 228
     - 343 to 364
     - 21
   * - bank pair 0
     - column 0
     - 250
     - 530
     - 60
     - 352
     - 573 to 597
     - 24
     - 214
     - 350 to 368
     - 18
   * - partition 1
     - column 1
     - 250
     - 530
     - 60
     - 427
     - 593 to 602
     - 9
     - 260
     - 357 to 366
     - 9
   * - partition 5
     - column 1
     - 250
     - 530
     - 60
     - 410
     - 588 to 612
     - 24
     - 249
     - 354 to 371
     - 17
   * - bank pair 1
     - column 1
     - 250
     - 530
     - 60
     - 385
     - 594 to 619
     - 25
     - 235
     - 358 to 379
     - 21
   * - partition 2
     - column 2
     - 250
     - 530
     - 60
     - 442
     - 587 to 613
     - 26
     - 271
     - 356 to 372
     - 16
   * - partition 6
     - column 2
     - 250
     - 530
     - 60
     - 442
     - 598 to 614
     - 16
     - 271
     - 360 to 371
     - 11
   * - bank pair 2
     - column 2
     - 250
     - 530
     - 60
     - 367
     - 564 to 598
     - 33
     - 227
     - 342 to 369
     - 26
   * - partition 3
     - column 3
     - 250
     - 530
     - 60
     - 403
     - 573 to 600
     - 28
     - 252
     - 354 to 373
     - 19
   * - partition 7
     - column 3
     - 250
     - 530
     - 60
     - 385
     - 566 to 584
     - 18
     - 241
     - 347 to 359
     - 12
   * - bank pair 3
     - column 3
     - 250
     - 530
     - 60
     - 337
     - 575 to 598
     - 23
     - 212
     - 358 to 377
     - 19
   * - whole block
     - all regions
     - 250
     - 530
     - 120
     - -
     - 554 to 600
     - 46
     - -
     - 337 to 368
     - 31

The ungated region's leaves sit in the west region and in every column, so
its skew is measured over all of them. The whole-block skew is taken over
every ``clk_prof`` leaf, the partitions' included.
