Runs
====

One row for each run that decided something. Setup WNS and TNS are at SS with
5% OCV and 25 ps setup uncertainty, hold is at the corner named. Placement runs
use ideal clocks, so their hold figures mean little. Routed runs give the
flow's own extraction after the ECO stage, except P4, P5, P6 and R-P3, whose
figures are sign-off's slack group. The partition's setup from its own
extraction read 7.7 ps worse than sign-off's in P5 (+2.78 against +10.5 ps)
and 3.7 ps worse in P6 (+6.55 against +10.2 ps). Flat timing and the clock
report of the final layouts are in *Seed copy handshake: run T26*, *Reset
mend: runs T24 and T25* and in
*clk_prof trunk plan*. runs/signoff.csv holds the figures of the sign-off runs, as the sign-off
command records them: the partition's from its whole run on P6 but for the
wire length, which comes from the routing group on P7 (``--only routing``,
249,170 um against P6's 264,766), and the top's from its run on T23, but
for the wire length, which comes from the routing group on T27 (857,820 um),
for the synthesized cells and the cell
area, which are those of ``make unit-cells`` and ``make clock-report`` on
T26, entered by hand before its release run, and for timed endpoints, exceptions, excepted endpoints
and max delays, which come from the constraints and still stand as the whole
run on T18 recorded them. The release runs of 1.1 found every figure within
2% of them on P6 and T25. runs/signoff/ holds the outputs of the release runs
and short excerpts of the others. The commit names the
sources of the run (a dash where the run was made from files not yet
committed, whose changes went into the next commit).

In the routed rows, cells counts every instance of the layout but the fill,
so it includes the taps and end caps and, at the top, the 16 register files
and 8 partitions. The area leaves all of these out. It is the standard-cell
area of the level's own logic, which the placer reports as the movable area
after the ECO and sign-off records as ``cell_area_um2``. The taps that it
leaves out come to 35.2 um2 in P6, and the top of T23 has 13,461 taps and end
caps. P4, P5, P6, T18 and T23 give the figure of the sign-off run on their
layout, T19, T21 and T22 that of their record. An area of n/r was not
recorded, and it cannot be measured again because the layout no longer
exists. T18 and T19 are both recorded at 15,458 um2, although their
partitions, dies and instance counts differ, and the match has not been
checked.

In the partition rows util is the cell area over the rows, which make up the
core (8,626.7 um2 in P6), as the floorplan check gives it. P6's 65.8% leaves
the taps out, but the whole percentages of P4 and P5 come from the flow's
design area, which counts them. In the routed top rows util is the flow's
design area over the core with the register files and partitions counted, so
T23 reads 71% (93,868 of 132,311.8 um2) although its own cells fill far less
of the core. The records do not say what the top's placement figures (26.7 to
28.4%) are relative to.

===== ======= ============ ===== ========= ========= =========== ========= ===== ======= ========== ========= ===================================
run   level   stage        mode  WNS (ps)  TNS (ps)  hold (ps)   overflow  DRC   cells   area (um2) util      record
===== ======= ============ ===== ========= ========= =========== ========= ===== ======= ========== ========= ===================================
S48   part    place        func  -45.5     -73,374   -13.7 (SS)  n/a       n/a   50,417  n/r        61.3%     records/part_sizing.rst
S30   part    place        func  +18.8     0         -12.8 (SS)  n/a       n/a   33,587  n/r        59.7%     records/part_sizing.rst
S32   part    place        func  +13.9     0         n/a         n/a       n/a   35,455  n/r        59.4%     records/part_sizing.rst
P2    part    place        func  +1.0      0         -6.3 (SS)   n/a       n/a   36,744  n/r        59.7%     records/placement_closure.rst
P2    part    place        shift +1267.2   0         -6.3 (SS)   n/a       n/a   36,744  n/r        59.7%     records/placement_closure.rst
T2    top     place        func  -88.3     -757.9    -5.5 (SS)   n/a       n/a   93,471  n/r        26.7%     records/placement_closure.rst
T4    top     place        func  -288.1    -97,478   n/a         n/a       n/a   103,630 n/r        28.4%     records/placement_closure.rst
T5    top     place        func  +24.4     0         -5.5 (SS)   n/a       n/a   97,585  n/r        27.2%     records/placement_closure.rst
T5    top     place        shift +1617.4   0         -5.5 (SS)   n/a       n/a   97,585  n/r        27.2%     records/placement_closure.rst
F2    top     place        func  +14.3     0         -5.5 (SS)   n/a       n/a   98,098  n/r        28.2%     records/floorplan_columns.rst
F3    top     place        func  +37.9     0         -5.5 (SS)   n/a       n/a   99,007  n/r        28.4%     records/floorplan_columns.rst
F3    top     place        shift +1567.8   0         -5.5 (SS)   n/a       n/a   99,007  n/r        28.4%     records/floorplan_columns.rst
P3    part    place        func  +4.3      0         -5.5 (SS)   n/a       n/a   36,923  n/r        64.1%     records/floorplan_columns.rst
P3    part    place        shift +1281.4   0         -5.5 (SS)   n/a       n/a   36,923  n/r        64.1%     records/floorplan_columns.rst
R-P3  part    route        func  -0.8      -0.8      +11.3 (FF)  7 tracks  0     37,793  n/r        65.2%     records/routing_first.rst
R1    top     route        func  +2.5      0         -311 (FF)   3,910     33    n/a     n/r        n/a       records/routing_first.rst
R2    top     route        func  -47.0     -2,432    -337 (FF)   3,332     0     n/a     n/r        n/a       records/routing_first.rst
P4    part    route+ECO    func  +1.7      0         +12.1 (FF)  n/a       0     37,817  5,371.4    66%       records/partition_eco.rst
T7    top     route        func  -119.3    n/a       n/a         n/a       627   n/a     n/r        n/a       records/top_clock_routing.rst
T8    top     route        func  n/a       n/a       n/a         n/a       352   n/a     n/r        n/a       records/top_clock_routing.rst
T9    top     route        func  n/a       n/a       n/a         6,449     266   n/a     n/r        n/a       records/top_clock_routing.rst
T11   top     route        func  n/a       n/a       n/a         6,525     258   n/a     n/r        n/a       records/top_clock_routing.rst
T12   top     route+ECO    func  -46.5     -3,503    +7.4 (FF)   n/a       0     n/a     n/r        n/a       records/top_clock_routing.rst
T13   top     route+ECO    func  -59.1     -6,686    +7.4 (FF)   n/a       0     n/a     n/r        n/a       records/top_clock_routing.rst
T14   top     route+ECO    func  -19.8     -748.7    +7.3 (FF)   n/a       0     106,703 n/r        70%       records/top_clock_routing.rst
P5    part    route+ECO    func  +10.5     0         +12.0 (FF)  n/a       0     43,249  5,811.4    71%       records/repair_price.rst
T17   top     route+ECO    func  +8.0      0         +7.3 (FF)   n/a       0     120,635 n/r        70%       records/repair_price.rst
T18   top     route+ECO    func  +6.8      0         +7.3 (FF)   n/a       0     122,777 15,458     70%       records/repair_price.rst
P6    part    route+ECO    func  +10.2     0         +11.5 (FF)  n/a       0     42,707  5,679.7    65.8%     records/partition_utilization.rst
T19   top     route+ECO    func  -3.4      -9.0      +7.5 (FF)   n/a       n/a   122,525 15,458     71%       records/top_branch_balance.rst
T20   top     route+ECO    func  +12.2     0         +7.6 (FF)   n/a       2     136,800 n/r        71%       records/top_branch_balance.rst
T21   top     route+ECO    func  +11.7     0         +7.7 (FF)   n/a       2     136,325 16,654     71%       records/top_branch_balance.rst
T22   top     route+ECO    func  +11.9     0         +7.7 (FF)   n/a       0     135,623 16,609     71%       records/top_branch_balance.rst
T23   top     route+ECO    func  +7.9      0         +7.5 (FF)   n/a       0     136,527 16,720.4   71%       records/top_branch_balance.rst
T24   top     route+ECO    func  +12.0     0         +7.6 (FF)   n/a       0     133,375 16,599.3   71%       records/reset_mend.rst
T25   top     route+ECO    func  +11.6     0         +7.4 (FF)   n/a       0     133,636 16,617.8   71%       records/reset_mend.rst
T26   top     route+ECO    func  +11.6     0         +7.5 (FF)   n/a       0     135,947 16,662.2   71%       records/seed_handshake.rst
P7    part    route+ECO    func  +23.3     0         +10.4 (FF)  n/a       0     41,348  5,707.6    66.2%     records/seed_flag.rst
T27   top     route+ECO    func  +11.9     0         +7.7 (FF)   n/a       0     136,971 16,791.9   71%       records/seed_flag.rst
===== ======= ============ ===== ========= ========= =========== ========= ===== ======= ========== ========= ===================================

The layouts of P5 and T18 were rebuilt from commit 03bb3f0 with 8 layout
threads and gave the same figures (partition ECO setup +2.78 ps and hold
+12.06 ps, top +6.77 ps and +7.34 ps, 43,249 and 122,777 instances).
P6 and T23 are the layouts of release 1.0, built by the flow as committed at
7a15d28. P6 and T25 are those of release 1.1, built by the flow as committed
at 328f83a. T26 is the top of the seed copy handshake (ce2221c), on P6
(*Seed copy handshake: run T26*). P7 and T27 are the layouts of release 1.3,
built by the flow as committed at 6cb7ed8 (*Drained flag without reset: runs
P7 and T27*); P7's figures are those of its slack group (``--only slack``). T24, the first top with the reset mend (e24554d), failed sign-off's
slew check on the scan enables, which the ECO of T25 repairs (*Reset mend:
runs T24 and T25*). T19a, a
top on P6 with the RTL before the ingress change, appears only in *Top on
the new partition: branch balance and clk_cfg*. *Mutant survivors and their
tests* covers the tests that the mutant check's survivors called for.
