Flat timing and clock report
============================

Each level is signed off on its own, but the partition's port budgets and the
top's clock tree only meet in the assembled block. The top balances its tree
against the latency in the partition's timing view, and a boundary path splits
its period between the two levels. Two project scripts therefore time the
whole block flat: ``flow/flat_timing.tcl`` reports setup and hold across both
levels, and ``flow/clock_report.tcl`` reports clock latency and skew by clock
and region, with the share of gated ``clk_prof`` flops and of SLVT cells. Both
run in the layout tool, one corner per session.

What is read
------------

A session reads the Liberty of one corner (RVT, LVT and SLVT, and the register
file's typical view), the kit's LEF, and the two routed netlists. The
partition's ``final.v`` provides the module ``hpp_part``, so all eight copies
are linked from the routed netlist and not from a timing view. The hierarchy
is kept, and each copy takes the partition's SPEF by its path:

.. code-block:: tcl

   read_spef $top_dir/parasitics/ss.spef
   read_spef -path u_part3 $part_dir/parasitics/ss.spef

The mode's constraints (``hpp_top.func.sdc`` or ``hpp_top.shift.sdc``) are then
read with ``clock_tree_built`` set, and every clock is propagated. We read only
one corner per session, because with several corners the latency of the
generated ``clk_cfg`` mixes them.

============= =================== =========================================
variable      default             contents
============= =================== =========================================
FLAT_TOP_DIR  ``build/hpp_top``   ``final.v`` and ``parasitics/CORNER.spef``
FLAT_PART_DIR ``build/hpp_part``  the same for the partition
FLAT_DIR      ``build/flat``      reports and logs
FLAT_CORNERS  ``ss ff``           corners, one session each
FLAT_MODES    ``func shift``      modes of the flat timing
FLAT_PENDING  ``signoff/pending`` misses that may stand
============= =================== =========================================

To time a saved layout, point the two folders at it, for example
``make flat-timing FLAT_TOP_DIR=build/snap-r2/hpp_top FLAT_PART_DIR=build/snap-r2/hpp_part``.

Constraints at the boundary
---------------------------

The top's constraints name ports and leaf pins of the top, and they apply
unchanged to the flat block, with one exception. Three crossings from
``clk_cfg`` and the raw trace reset end at partition pins (``cfg_enable``,
``st_drops_ack``, ``cfg_hash_seed`` and ``rst_trc_n``). Once the partitions are
linked in, those are hierarchical pins where no path ends, and the timer drops
the exceptions with warning STA-3440. Left that way, ``cfg_enable`` is timed
as a synchronous path from ``clk_cfg`` to ``clk_trcK``, and it missed by about
200 ps when the script was first run, on R-P3 and R2 (bf546d6). The
partition's own crossing from ``clk_prof`` to ``clk_trc`` (read pointer and
``r_flush``) is missing too, because it is constrained only in the
partition's file.

The flat session gives these crossings again. The bound is the top's share
plus the partition's, which is one period in both modes:

=========================================== ================================ ==========
crossing                                    flat form                        hold check
=========================================== ================================ ==========
``clk_cfg`` through ``cfg_enable``,         ``set_max_delay`` one period,    removed
``st_drops_ack``, ``cfg_hash_seed``         ``-through`` the partition pins
``clk_prof`` to ``clk_trc0..7``             ``set_max_delay`` one period     removed
``rst_trcK_n`` to partition K               the top's bound from the port    removed
                                            (one period) applies as it is
=========================================== ================================ ==========

Every warning that the constraints raise in the session is checked. The
STA-3440 lines at these partition pins are expected and listed in the report,
and any other warning from a constraint line fails the session. The report
also shows, for each group of pins, that the worst path through them is timed
by its max delay and not as a clock path.

Flat timing
-----------

``make flat-timing`` runs four sessions (SS and FF, func and shift), the two
corners side by side. On T27 the functional sessions took 102 and 105 s and
the shift sessions 88 and 90 s (session times in ``build/flat/summary.txt``).
Most of that is spent reading the constraints, because every
``at_mean_arrival`` call measures all registers of its clock. Each session
writes ``CORNER_MODE.txt`` with these sections:

====================== =========================================================
section                contents
====================== =========================================================
boundary constraints   the dropped exceptions, and the worst path through each
                       group of partition pins
parasitics             annotation; the unannotated drivers are unconnected
                       outputs (``CON``, ``SN``) and one tie cell per partition
summary                setup and hold WNS, TNS and failing endpoints
endpoints by group     the five worst endpoints of each path group
worst paths            the worst path of each group, with clocks expanded
verdict                each negative slack, listed or not, and the result row
====================== =========================================================

``make flat-summary`` then collects the result rows into ``summary.txt``.
The first row of T27 reads:

.. code-block:: text

   corner mode    setup WNS    setup TNS  failing   hold WNS     hold TNS  failing verdict
   ss     func         11.8          0.0        0       22.1          0.0        0 PASS

A negative WNS passes only under a key in ``signoff/pending`` of the form
``flat-CORNER-MODE-CHECK`` (for example ``flat-ss-func-setup``, and ``*`` may
stand for a corner or mode). The target fails when a session fails, when a
report lacks a section or its result row, or when a negative slack is not
listed. Every session runs even after one has failed.

Clock report
------------

``make clock-report`` runs one session per corner with the functional
constraints and writes ``clock_CORNER.txt`` and, for every register clock pin,
``clock_CORNER_pins.txt``. The latency of a pin is the mid of its early and
late arrival of the rising edge, as in the port budgets. Macros, the trunk
gates and the divider's toggle register are not sinks of the tree and are
listed apart.

A region is the set of flops behind one trunk gate, or on the ungated trunk.
The script finds it by walking back from each register's clock net through
buffers and inverters until it meets a clock gate or the clock's source. The
thirteen gates give these regions, and the partition's ``clk_prof`` flops
belong to the region of its gate:

======================== ===============================================
region                   flops
======================== ===============================================
``g_part_gate[k]``       partition k's ``clk_prof`` flops and its ingress buffer
``g_pair_gate[c]``       banks 2c and 2c+1, their arbiters, chain stage c
``u_gate_topk``          tracker and export
``ungated``              activity logic, sweep timer, counters, reset synchronizers
======================== ===============================================

``clk_cfg`` and each ``clk_trcK`` form one region each. ``clk_trcK`` covers the
top's retire registers for core K and partition K's trace side. The report
gives, for every region, the flop count, the latency at the gate's clock pin
(tap), the least, greatest and mean latency, and the skew (greatest less
least). A clock path that ends anywhere other than at a gate or at the source
(a mux, for example) fails the report, and so does a gate that clocks no
register.

These are the targets, and each can be changed for one run by name, for
example ``make clock-report CLOCK_TARGETS=region_skew=10``:

================ ======= ====================================================
name             default judged on
================ ======= ====================================================
prof_insertion   650 ps  greatest ``clk_prof`` latency, in each region and over the block
region_skew      60 ps   ``clk_prof`` skew in each region
prof_skew        120 ps  ``clk_prof`` skew over the block
cfg_insertion    450 ps  ``clk_cfg``
cfg_skew         60 ps   ``clk_cfg``
trc_insertion    380 ps  each ``clk_trcK``
trc_skew         60 ps   each ``clk_trcK``
gated_share      85%     ``clk_prof`` flops behind a trunk gate, at least
slvt_share       25%     SLVT cells (suffix ``_SL``) among standard cells, at most,
                         for the top's own cells, one partition and the flat block
================ ======= ====================================================

The table is always written first, and the report exits non-zero when a
target is missed. ``make clock-report-tight`` runs SS with a region skew of
10 ps, which no built tree meets, so it must fail. It shows that a missed
target stops the report.
