# Quiraing-HPP

Quiraing-HPP counts the hot paths of the eight cores of one cluster. Each core
retires up to four branches per trace cycle into its own trace partition
(`hpp_part`), which rebuilds path signatures, hashes them and merges repeats in
a combining cache. Evictions cross into the profiler clock and are added into a
count table of eight SRAM banks in the top (`hpp_top`), and a 16-entry top-k
tracker exports the hottest paths. The block is built for ASAP7 at 1.2 GHz
(833 ps) from one hardened partition placed eight times and the top.

![hpp_top routed (run T23): four partitions on each long edge, the spine with four bank columns](runs/hpp_top_routed.png)

The specification is in doc/ (start with *Quiraing-HPP specification* and
*Quiraing-HPP interface*). See Status for what is signed off.

## Targets and results

The figures come from the layouts of runs P6 (partition) and T23 (top),
which the flow as committed at 7a15d28 builds, and from the sign-off runs
and checks named. RTL freeze is at commit 1427074. One RTL change followed
it, at 97db62b, for a design-review finding: the ingress buffer's read is
now defined at every pointer value, so the top's equivalence proof needs no
X allowance. runs/README.rst lists every run and runs/records/ gives the
reasons.

| target | limit | measured | run |
|---|---|---|---|
| clock, partition | 833 ps at SS, 5% OCV, 25 ps setup uncertainty | setup +10.2 ps, hold +11.5 ps (sign-off, every mode and corner) | P6, whole sign-off run at 790075e |
| clock, top | as above | flat across both levels: setup +6.6 ps at SS, hold +1.6 ps at FF; flow extraction with the partition views: setup +7.9 ps, hold +7.5 ps; sign-off with the partition views: setup +10.8 ps, hold +7.2 ps, every mode and corner | T23, `make flat-timing`, ECO log, the top's sign-off groups at 7a15d28, all but the port audits |
| shift mode | 5 ns | flat: setup +1532.1 ps at SS, hold +1.6 ps at FF | T23, `make flat-timing` |
| bank updates per 1000 cycles | 1000 | 1001 | bench run `test=workload` |
| branches per 1000 trace cycles | 4000 | 4000 | bench run `test=workload` |
| cells per partition | about 35,000 placed | 42,707 routed with taps, 41,500 without (`CC_ENTRIES` 32) | P6 |
| top's own cells | 60,000 (sign-off bar 1.5 times) | 86,367 synthesized (sign-off size check passes), 123,042 routed without taps and fill | T23 |
| partition utilization | 66% of the routed cells | 65.8% routed (5,679.7 of 8,626.7 um2), 63.5% placed | P6, `make check-floorplan` |
| outlines | partition die at most 9,220 um2, top die at most 136,000 um2 | partition 95.04 x 95.04 um (9,032.6 um2), die 446.04 x 300.24 um (133,918.1 um2), channels 10.80 um | P6, T23, sign-off goals |
| routing layers | partition M6, top M7 | M6, M7 | flow settings |
| `clk_prof` insertion and skew | 650 ps, 120 ps, 60 ps in a region | 557 to 612 ps at SS, 55 ps over the block, at most 35 ps in a region (FF: 335 to 375 ps, 40 ps) | T23, `make clock-report` |
| `clk_cfg` insertion and skew | 450 ps, 60 ps | 377 to 386 ps, 9 ps at SS | T23, `make clock-report` |
| `clk_trcK` insertion and skew | 380 ps, 60 ps | 226 to 254 ps, at most 24 ps at SS | T23, `make clock-report` |
| `clk_prof` flops behind trunk gates | at least 85% | 94.7% (17,281 of 18,244) | T23, `make clock-report` |
| SLVT share | at most 25% | 0% at both levels | T23, `make clock-report` |
| static IR drop | 3% per rail over both levels (1% partition, 2% top) | sum 1.35% (VDD), 1.69% (VSS); partition 0.16%, 0.14%; top 1.20%, 1.55% | P6 whole run and the top's sign-off groups at 7a15d28, `make ir-sum` (runs/signoff/ir_sum.txt) |
| router DRC | none | partition 0, top 0 | P6, T23, `make check-route-drc` |
| coverage | 90% of lines and branches | top bench: 100% of lines, 99.3% of branches; partition 100%, 98.1% | sign-off coverage check, P6 whole run and the top's sign-off groups at 7a15d28 |
| mutants | 85% of 30, 70% of 20 in control | partition 30 of 30, 20 of 20; top 28 of 30, 20 of 20 (own bench alone 86.7%, 100%) | sign-off mutant check, P6 whole run and the top's sign-off groups at 7a15d28 |
| equivalence | proof | both levels' final netlists proved against their RTL with no X allowance (partition exit 0 in 46 s, top exit 0 in 29 s) | T23, `make equiv` |

## Status

RTL freeze is declared at commit 1427074. Its last change held the tracker's
clock gate open for one cycle after each write or halving, because a full
tracker lost every second candidate (found by the bench's every-entry drain
test). One change followed, at 97db62b: the ingress buffer reads its last
entry at pointer values 5 to 7, which the RTL had left undefined, and an
assertion checks after reset that both pointers stay below five
(*Quiraing-HPP design review*, A11).

Closed:

- Specification, interface, design review, trunk plan with the measured
  latencies, skews, gate arrivals and enable slacks by region, constraints,
  scan, flat timing and protocol models, in doc/.
- RTL of every unit at full size; the testbench passes all twelve runs in
  Verilator and in the four-state simulator, with both figures at target.
  Its reference model follows both victim phases that the specification
  allows after a trace reset until the count readout or the drop counter
  tells them apart. A sign-off fault in which the losing spill wraps past
  255 is caught by the bench.
- Partition utilization: the routed partition fills 65.8% of its rows in a
  95.04 um outline (run P6), against 70.6% in P5. The floorplan check judges
  the routed layout at 66% plus or minus 1 point and fails on P5
  (runs/records/partition_utilization.rst).
- Both levels through synthesis, scan, floorplan, clock trees, routing, an
  ECO stage, fill, GDS and the hand-off views (`make handoff`), with no
  router violations.
- Timing closed at both levels: sign-off's slack check passes every mode
  and corner at the partition (P6, whole run at 790075e) and at the top with
  the partition views (T23, sign-off groups at 7a15d28), and flat timing
  across both levels passes at SS and FF in both modes (T23).
- Clock trees per the trunk plan: every insertion, skew, gated-share and SLVT
  target is met at SS and FF (`make clock-report`, T23). The branches are
  balanced on the extracted wires after routing
  (runs/records/top_branch_balance.rst), and the trunk plan gives the cause
  of the gate shifts between runs.
- Scan: 2 chains in the partition and 32 at the top, each in one clock
  domain, stitched by location and, after the tree, leaf by leaf; the
  divider's toggle stays a plain flop, and its bypass leg has delay cells
  that keep `clk_cfg` at its functional latency in shift. The shift
  simulation passes every chain at both levels and fails on each broken case
  (`make scan-flush`, T23).
- Four-state reset check: no control output unknown in 4000 cycles after
  reset (`make four-state-reset`).
- Equivalence: both levels' final netlists of P6 and T23 are proved equal to
  their RTL with no X allowance (`make equiv`; tools/README.rst gives the
  jobs and the bad inputs tried).
- Whole sign-off run of the partition at commit 790075e on P6: SIGNOFF PASS,
  28 checks, with no mutant survivor (runs/signoff/hpp_part.txt).
- Sign-off of the top on T23 at commit 7a15d28, every group but the port
  audits: 24 checks pass, among them slack (setup +10.8 ps, hold +7.2 ps),
  electrical, IR (VDD 1.20%, VSS 1.55% of the 2% budget), DRC, LVS, routing,
  power (161.5 mW), mutants and goals (die 133,918 um2 of 136,000)
  (runs/signoff/hpp_top.txt). The same groups on T22 failed IR on VSS at
  2.03%, which the east-edge M7 pair of T23 mended.
- Own checks on T23 and P6, each with its bad case: scan shift, four-state
  reset, flat timing at SS and FF in both modes, the clock report against
  every tree and gate target, the IR sum, the floorplan and utilization
  check, and the router reports.
- CI (`.ci/run`): both levels through detailed routing, ECO and GDS, the
  design groups with coverage and mutants, `signoff run --early` on both
  placed DEFs, the floorplan and scan check, equivalence of both levels'
  final netlists, the partition's routed slack, electrical, routing, macro
  and grid checks, the router reports of both levels, flat timing of both
  levels (fails on negative slack that signoff/pending does not list), the
  scan shift and the four-state reset checks. One make runs these jobs, six
  at a time, each as soon as the files it reads exist: the design groups and
  the four-state checks start with the partition's layout, the partition's
  checks run beside the top's clock tree and routing, and the top's checks
  follow its finish stage. `.ci/run` passed on a clean clone of 73eaed1
  (layouts P6 and T23), with an empty HOME and nothing else running, in
  947 s (16 minutes). Its layouts were the same as those of the build
  folder (same final DEF at both levels, 4 threads against 8). An earlier
  trial at bff293d, beside a sign-off run of the top on five cores, took
  1,239 s. Times of the run at 73eaed1:

  | job | cores | time |
  |---|---|---|
  | partition layout, GDS and both sets of views | 4 | 4.5 min |
  | top synthesis to final views | 4 | 12.2 min |
  | design groups, top (bench, coverage, mutants) | 5 | 15.7 min |
  | design groups, partition | 2 | 9.3 min |
  | early groups, partition and top | 2 each | 3.6 min, 10.0 min |
  | routed groups, partition | 2 | 9.7 min |
  | equivalence, partition and top | 4 | 39 s, 16 s |
  | flat timing, two corners side by side | 2 x 4 | 3.5 min |
  | scan shift, partition and top, before the bad cases | 4 | 5 s, 59 s |
  | floorplan check, router reports, four-state checks | 1 | under 10 s each |

Open:

- The top's port audits (sign-off groups clocks, sdc, constrained,
  exceptions and levels) were not run on T23. They take about 160 minutes
  with the other groups done first and did not fit after the last layout
  change. They passed on T18 in the whole run at 423fde9, and a run on T22
  was stopped when its IR check sent the layout back. They are left to the
  release run.
- Two mutant survivors at the top (28 of 30 caught, bar 26). An inverted
  bit of the reset hold counter's decrement gives the same four cycles of
  hold from every reset. A lost reset of partition 2's read pointer shows
  only from some random power-up states of the flattened netlist, where the
  queue deadlocks, and from none in the RTL, so no seed catches it in both.
- In CI the routed top is judged by flat timing, the equivalence proof, the
  early groups and the router's reports, not by sign-off's timing groups.
- Without the global-route branch balance, the repair on the global routes
  buffers about 14,000 nets for edge rates over the partitions, where the
  earlier flow buffered a handful. The cause was not traced
  (runs/records/top_branch_balance.rst).
- The partition's slow timing view states a minimum `clk_trc` period of
  832.997 ps, 0.003 ps under the clock, while the partition's sign-off
  measures +10.2 ps of setup slack. The path behind that figure was not
  traced.
- Flat hold at FF is +1.6 ps in both modes (T23), met but thin.
- The sign-off fault of a losing spill that wraps past 255 is caught in
  Verilator by the older directed checks (`test=review`, `test=collisions`).
  The new two-phase check of `test=export` was seen to reject that fault
  and one that counts the excess as no drop only in a four-state run by
  hand, which sign-off does not repeat.
- *Quiraing-HPP integration* and *Port budgets* still hold figures of T22
  where their rows say so, among them the top's port slacks.

The partition is signed off by its whole run at 790075e on P6. The top on
T23 passes every sign-off group that was run and every own check, but its
port audits were not run on this layout, so its sign-off is not complete
until the release run. The whole top run at 423fde9 signed off the earlier
layout, T18.

## Building

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off groups lock, design, bench, coverage and mutants at both levels; both levels through detailed routing, ECO, fill, GDS and final views; `signoff run --early` on both placed DEFs; the floorplan and scan target check; equivalence of both levels' final netlists; the partition's routed groups of sign-off (slack, electrical, routing, macros, grid); the router reports of both levels; flat timing; the scan shift and four-state reset checks with their bad cases |
| `make signoff` | rebuilds both levels, runs the whole `signoff run --release` of the partition and then of the top (`SIGNOFF_CORES`, 8 by default), and the project's own checks (`make own-checks`) |
| `make signoff-part`, `make signoff-top` | one level's whole run with the release bars; the top's reads the partition's run in `build/signoff/hpp_part` |
| `make port-slack` | the worst slack of every port group at SS and FF, from the endpoint tables of both levels' sign-off runs (*Port budgets*) |
| `make view-latency` | the clock insertion that each level's timing views state (*Quiraing-HPP integration*) |
| `make own-checks` | scan shift of every chain, four-state reset check, flat timing at SS and FF in both modes, the clock report, and the IR drop sum, each with its bad case |
| `make gds-part views-final-part` | the partition to GDS and its final views |
| `make gds-top views-final-top` | the top to GDS and its final views |
| `make handoff` | lists the hand-off views of each level (GDS, LEF, Liberty by corner, netlist, SPEF, SDC), and fails on a missing one |
| `make bench-verilator`, `make bench-4state` | the testbench in either simulator |
| `make model` | the two Murphi models (outside CI; needs the `rumur` package) |
| `make equiv` | equivalence of each level's last netlist with the RTL |
| `make check-floorplan` | the floorplan and scan target check, and its own bad cases |
| `make picture-top` | the picture of the routed top |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/hpp-build build`); `.ci/run` makes a fresh one.

The project needs the sign-off command `signoff` (version 1.6d), the EDA tools
named in tools/README.rst with their versions and which step each runs,
OpenROAD, KLayout, Yosys and Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | common wrappers, the partition, the top, and the register file's simulation model |
| tb/ | the top-level testbench, the reference model, the four-state reset bench and the scan shift bench |
| model/ | the Murphi models of the eviction path and the bank pipeline |
| constraints/ | SDC for each level and mode |
| flow/ | the layout stages, the ECO, flat timing and the clock report, and the settings of each level |
| tools/ | synthesis script and the tools' command lines |
| signoff/, designs/ | sign-off configuration, locked limits, pending list |
| scripts/ | the floorplan and scan target check, the scan shift generator, the IR drop sum, the port-slack and view-latency reports |
| doc/ | specification, interface, design review, trunk plan, constraints, models, scan, flat timing |
| runs/ | the run table, run records and the sign-off figures |
| tests/cases/ | inputs the project writes for its own checks |
