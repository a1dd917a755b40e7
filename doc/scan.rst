Scan chains
===========

Every flop at both levels is a scan flop (``SDFH*``), and the kit's scan flop
has only the inverted output ``QN``. A chain of N flops therefore inverts its
data N times on the way from ``scan_in`` to ``scan_out``. Both levels stitch
their chains by location after the first global placement, each inside one
clock domain. Once its clock trees are built, the top stitches its own chains
again with the same members, one clock leaf after another, so that most scan
paths start and end on one leaf buffer. A chain never ends on the first stage
of a synchronizer. In shift mode ``scan_en`` and ``test_mode`` are both 1, so
every clock gate is open through its test enable and ``clk_cfg`` is taken from
``clk_prof`` through the divider's bypass.

Chains
------

The partition has two chains and the top has 32. A partition chain is carried
to its own pair of top ports through the ``hpp_part`` instance ``u_partK``.

====== ============ ================================================ ==========
chain  clock        flops                                            length
====== ============ ================================================ ==========
0      ``clk_trc``  partition trace side                             5362
1      ``clk_prof`` partition read side of the eviction queue        112
====== ============ ================================================ ==========

====== ============= ================================================ ==========
chain  clock         flops                                            length
====== ============= ================================================ ==========
2K     ``clk_trcK``  partition K, its chain 0                         5362
2K+1   ``clk_prof``  partition K, its chain 1                         112
16+K   ``clk_trcK``  the top's retire port registers for core K       183
24     ``clk_cfg``   configuration registers and the AXI4-Lite slave  367
25     ``clk_prof``  the top's ``clk_prof`` flops, westmost seventh   2477
26     ``clk_prof``  the next seventh to the east                     2469
27     ``clk_prof``  the next seventh                                 2484
28     ``clk_prof``  the next seventh                                 2475
29     ``clk_prof``  the next seventh                                 2476
30     ``clk_prof``  the next seventh                                 2479
31     ``clk_prof``  the eastmost seventh                             2480
====== ============= ================================================ ==========

The top's ``clk_prof`` flops are split by x into seven chains of about equal
share. The lengths are the stitcher's reports of P7 and T27. The stitcher
writes them for each level into ``reports/scan_chains.txt`` in the level's
build folder, and the flush takes them from there. The top's report lists the
partition chains without a length, so the top's flush also reads the
partition's report.

Shift simulation
----------------

``make scan-flush-part`` and ``make scan-flush-top`` simulate the routed
netlist of a level in the four-state simulator and shift a different
pseudo-random bit stream into every chain at once. The top is simulated with
its eight partitions, each from the partition's own routed netlist.

The cell models are built at build time from the slow corner's Liberty files
(Yosys ``read_liberty`` without ``-lib``, which turns each cell's function into
logic). The clock gate has no function there, so its model is in
``tb/scan/scan_cells.sv``, and the register file uses the project's own
model. Cells without pins (tap cells) get empty modules. Any other cell
without a model stops the flush, because it could sit in a chain.

The testbench ``tb/scan/scan_tb.sv`` holds every input at a fixed value:

================================ =====================================
input                            value
================================ =====================================
``scan_en``, ``test_mode``       1
``rst_*_n``                      1 (no reset)
``scan_in``                      the stimulus
every clock port                 its own 5 ns clock
every other input                0
================================ =====================================

The synchronous resets play no part in shift, because the scan flop takes
``SI`` whenever ``scan_en`` is 1. ``rst_cfg_n`` is held high as well, because
it clears the ``clk_cfg`` reset synchronizer and 20 slave flops
asynchronously. Those 22 flops have no scan cell and are in no chain.

The stimulus runs for the longest chain plus 128 shifts (5490 on P7 and T27).
For a chain of length L, the bit read at ``scan_out`` after rising edge t must
equal the bit applied at ``scan_in`` before edge t-L+1, inverted when L is
odd. The check compares every bit from edge L-1 to the end, and an unknown bit
counts as wrong. For example, chain 1 of a partition (112 flops) shows the
first applied bit after its 112th edge, not inverted, and a chain 24 of 367
flops shows it inverted after its 367th edge. Bits before that are the unknown
start state of the flops and are not compared. ``scan_out`` is read 2 ns after
the falling edge, so a lockup latch at the end of a chain (open while its
clock is low) would add no stage. The chains have none: the clock divider's
toggle, the only register clocked at the root, stays a plain flop outside
every chain, because ``test_mode`` bypasses it in shift and capture.

Every clock port has its own clock, and in each period the ports rise one
after another, 100 ps apart. The level is simulated twice, once with the ports
rising in name order and once in reverse. A chain that passes from one clock
to another then shifts one stage too many in at least one of the two runs, so
a chain that leaves its clock domain fails.

The check prints one line per chain and a verdict, and its exit code is the
result:

===== ====================================================================
exit  meaning
===== ====================================================================
0     every chain shifts at its reported length in both runs
1     at least one chain shifts wrong
2     an input could not be read, a chain has no reported length, a cell
      has no model or the simulation did not finish
===== ====================================================================

A failing chain's line also gives the shortest length at which the observed
stream would fit, or says that none fits. A flop left out reads as a chain one
shorter, while a cut chain or a flop on the wrong clock fits no length.

The netlists and reports default to the live build folders and can be pointed
elsewhere:

========================== ===========================================
variable                   default
========================== ===========================================
``SCAN_PART_NETLIST``      ``build/hpp_part/final.v``
``SCAN_TOP_NETLIST``       ``build/hpp_top/final.v``
``SCAN_PART_CHAINS``       ``build/hpp_part/reports/scan_chains.txt``
``SCAN_TOP_CHAINS``        ``build/hpp_top/reports/scan_chains.txt``
``SCAN_DIR``               ``build/scan``
========================== ===========================================

Broken chains
-------------

``make scan-flush-broken`` shows that the flush can fail. It copies a routed
netlist with one chain broken, runs the same flush on the copy, and passes only
when the flush exits 1 with that chain failing and every other chain passing.
The copies are written to ``build/scan/cases``.

================== ===================================================== ======================
case               change                                                result on P7 and T27
================== ===================================================== ======================
partition, cut     scan input of the middle flop of chain 1 tied low     chain 1 fits no length
partition, skip    the middle flop of chain 0 left out                   chain 0 fits 5361
partition, clock   the middle flop of chain 1 moved to ``clk_trc``       chain 1 fits no length
top, cut           scan input of the middle flop of chain 24 tied low    chain 24 fits no length
================== ===================================================== ======================

Results
-------

Runs on the routed netlists of P7 and T27, four build threads:

=========================== ===================================== ================
target                      result                                time
=========================== ===================================== ================
``scan-flush-part``         2 of 2 chains pass                    4 s
``scan-flush-top``          32 of 32 chains pass                  53 s
``scan-flush-broken``       4 of 4 cases fail on their own chain  3 to 5 s per
                                                                  partition case,
                                                                  70 s for the
                                                                  top's
=========================== ===================================== ================

The results and times are those of the three targets run in the build folder
of T27 (``result.txt`` of each level in ``build/scan`` and ``flush.log`` of
each case in ``build/scan/cases``, with the time that each flush prints at its
end). On the older layouts R-P3 and R2 the same three targets passed in 4 s,
61 s and about 80 s.

What it does not check
----------------------

The simulation has no delays, so shift timing and hold on the chain links are
left to the timing of the shift mode. Capture with ``scan_en`` at 0 is not
simulated. ``clk_cfg`` follows ``clk_prof`` in shift, so a chain that joins
``clk_cfg`` and ``clk_prof`` flops would still pass, and the stitcher's own
assignment by clock source is what keeps them apart. The order by location or
by leaf is not checked either. The stitcher stops with an error when a chain
would end on a synchronizer's first stage, and the flush does not look at
chain ends.
