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
gave both branches about 721 ps. We first took this for an error of the placement estimates and balanced the
branches once more on the global routes (run T13). That showed the branches
within 40 ps of each other, and the clock report of the routed top agreed
(pair gate 3 at 641 to 675 ps). The gap is on-chip variation: the late
launch at the tracker and the early capture at chain stage 3 share only the
first 40 ps of the trunk, and 5% each way of about 700 ps is some 130 ps.
The fix is a shorter tree.

The tap balance aimed at each round's latest tap, so a pad's overshoot raised
the aim, and every tap ended about 130 ps later than it needed to (taps at
422 to 434 ps in run T13, the farthest one padded too). With the aim fixed at
the latest tap as first measured (run T14), the taps sit at 315 to 331 ps,
the leaves at 554 to 600 ps at SS, and setup after the ECO rose from -59.1 ps
to -19.8 ps.

Run T15 tried to close the hold misses of scan shift at FF (-18.9 ps at 151
endpoints in flat timing, paths from ``clk_cfg`` registers to ``clk_prof``
registers while ``clk_cfg`` comes from the bypass) with a second hold repair
under the shift constraints in the ECO. It added 4,482 buffers that
functional setup could not see, and setup fell to -319 ps. It was undone,
and run T16 rebuilt T14's layout from the ECO on.

======= ================= =============== ============== ============
run     taps at SS        leaves at SS    setup (flow)   hold (flow)
======= ================= =============== ============== ============
T13     422 to 434 ps     n/a             -59.1 ps       +7.4 ps
T14     315 to 331 ps     554 to 600 ps   -19.8 ps       +7.3 ps
T15     as T14            as T14          -319.3 ps      +7.8 ps
======= ================= =============== ============== ============

Not done: a shorter tree under the gates, a centre-fed trunk, or a repair of
shift-mode hold that also sees functional setup. Neither turned out to be
needed: with repair priced for speed the same tree closed functional setup,
and delay cells on the divider's bypass leg closed shift hold (runs T17 and
T18, records/repair_price.rst).
