Top clock balance and routing
=============================

Run R2 routed the top with no router violations, but missed setup by 47 ps
on bank 7's grant loop and hold by 337 ps at ``scan_out[25]``. Reading the
paths showed that neither miss was the loop itself. The clock tree stage had
added 11,012 hold buffers for 4,407 endpoints, and the slow path carried
about 230 ps of them.

Causes
------

We found four causes, one after the other.

* ``clk_cfg`` was generated from the ``clk_prof`` port. The timer then also
  followed ``clk_prof`` through the bypass mux's consensus term, an early
  path that never carries the divided edge. Every ``clk_cfg`` hold check lost
  about 100 ps at FF (``u_axil.aw_word[5]`` read +33.9 ps, and +131 ps with
  the source at the toggle's clock pin).
* The divider's toggle closed chain 25. It is clocked at the root, 250 ps
  ahead of the chain's port budget, and its output net carries ``clk_cfg``,
  where repair may not add hold buffers. It is now a plain flop, because
  ``test_mode`` selects the bypass in shift and capture.
* The trunk was mostly wire between taps 117 um apart. Taps padded with
  buffers to balance at SS came 95 ps apart at FF (``g_ingress[0]`` at 310 ps
  and bank 7 at 405 ps). Hold repair at FF then put about 100 ps of buffers
  on every path between columns, which cost 200 ps at SS::

    g_ingress[1].u_ingress.head_record[50] -> g_bank[7].u_bank.b0_start[12]
      13 hold buffers, -177.7 ps at SS (run T7, global route)

* The tree builder left each tap's ungated registers 170 ps ahead of the
  gated branches on the same tap.

Fixes
-----

* ``clk_cfg`` is generated from the toggle's clock pin in functional mode.
* Links cut the trunk into pieces of at most 60 um, so it is dominated by
  cells and scales with the corner. This raised the tap latency from about
  295 ps to 430 ps at SS.
* Each tap's ungated registers hang on a branch of their own. After the
  trees, every branch input is padded until the mean arrival at its registers
  is within half a pad of the latest branch (``flow/clock_branches.tcl``).
* The chains are stitched again after the tree, one leaf after another, so
  that most scan paths start and end on one leaf buffer. The top keeps 5 ps
  of hold margin instead of 10.

Routing
-------

From run T7 on, the detailed router stopped with 258 to 627 violations. All
of them were shorts and spacing faults on M6 over the register file stacks
of the column centres. Global routing overflowed there by 6,400 to 6,900
tracks. A stack filled most of the spine's height, so M6 was the only
horizontal layer across it, and the crossbar's heads crossed it there.
Halving the M6 straps (run T11) did not help. An 8.64 um channel between
the two macros of each stack (run T12) did: the router ended with no
violations, and the die grew from 437.40 x 288.36 um to 437.40 x 295.92 um.

Figures
-------

Branch means are the mean arrival at 32 registers of each branch after the
tree stage, with placement estimates. Hold buffers are those of the tree
stage. T10 was stopped.

===== ==================================== ============== ============== ============ =========== ==============
run   change                               branches SS    branches FF    hold buffers router DRC  setup routed
===== ==================================== ============== ============== ============ =========== ==============
R2    (before)                             n/a            n/a            11,012       0           -47.0 ps
T7    clk_cfg source, toggle, balance      577-605 ps     345-367 ps     9,720        627         -119.3 ps
T8    trunk links                          715-738 ps     431-450 ps     14,235       352         n/a
T9    scan by leaf, hold margin 5 ps       n/a            n/a            7,607        266         n/a
T11   M6 straps halved, tracker gate fix   711-738 ps     n/a            9,349        258         n/a
T12   channel between stack macros         711-738 ps     n/a            9,980        0           -46.5 ps
===== ==================================== ============== ============== ============ =========== ==============

Setup after routing is the flow's own extraction after the ECO stage. In run
T12 the worst paths run from the tracker's minimum (``u_topk.minimum``) to
chain stage 3 in the east. The tracker's clock arrives at 722 ps, but chain
stage 3's clock arrives at only 596 ps, although the placement estimates
gave both branches about 721 ps. Placement estimates misjudged the routed
latency of the bank pair branches by up to 125 ps. The branches are
therefore balanced again on the global routes.
