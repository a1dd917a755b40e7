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

The figures come from the layouts of runs P6 (partition) and T23 (top), which
the flow as committed at 7a15d28 builds, and from the release runs of
sign-off at 33143d0 (both levels) and d345ad0 (partition), section Release
1.0, and the checks named. RTL freeze is
at commit 1427074. One RTL change followed it, at 97db62b, for a
design-review finding: the ingress buffer's read is now defined at every
pointer value, so the top's equivalence proof needs no X allowance. *Runs*
(runs/README.rst) lists every run and runs/records/ gives the reasons.

| target | limit | measured | run |
|---|---|---|---|
| clock, partition | 833 ps at SS, 5% OCV, 25 ps setup uncertainty | setup +10.2 ps, hold +11.5 ps (sign-off, every mode and corner) | P6, partition release run |
| clock, top | as above | sign-off with the partition views: setup +10.8 ps, hold +7.2 ps, every mode and corner; flat across both levels: setup +6.6 ps at SS, hold +1.6 ps at FF; flow extraction: setup +7.9 ps, hold +7.5 ps | T23, top release run, `make flat-timing`, ECO log |
| shift mode | 5 ns | flat: setup +1532.1 ps at SS, hold +1.6 ps at FF | T23, `make flat-timing` |
| bank updates per 1000 cycles | 1000 | 1001 | bench run `test=workload` in both release runs |
| branches per 1000 trace cycles | 4000 | 4000 | bench run `test=workload` in both release runs |
| cells per partition | about 35,000 placed (estimate), 70,000 planned in the limits | 32,053 synthesized, 42,707 routed with taps | P6, `make unit-cells` |
| top's own cells | 30,000 (first estimate), 60,000 planned in the limits (sign-off bar 1.5 times) | 86,367 synthesized (sign-off size check passes), 136,503 routed with taps (*Quiraing-HPP specification*, section Cells and area by unit) | T23, `make unit-cells` |
| partition utilization | 66% of the routed cells | 65.8% routed (5,679.7 of 8,626.7 um2), 63.5% placed | P6, `make check-floorplan` |
| outlines | partition die at most 9,220 um2, top die at most 136,000 um2 | partition 95.04 x 95.04 um (9,032.6 um2), die 446.04 x 300.24 um (133,918.1 um2), channels 10.80 um | P6, T23, sign-off goals in both release runs |
| routing layers | partition M6, top M7 | M6, M7 | flow settings |
| `clk_prof` insertion and skew | 650 ps, 120 ps, 60 ps in a region | 557 to 612 ps at SS, 55 ps over the block, at most 35 ps in a region (FF: 335 to 375 ps, 40 ps) | T23, `make clock-report` |
| `clk_cfg` insertion and skew | 450 ps, 60 ps | 377 to 386 ps, 9 ps at SS | T23, `make clock-report` |
| `clk_trcK` insertion and skew | 380 ps, 60 ps | 226 to 254 ps, at most 24 ps at SS | T23, `make clock-report` |
| `clk_prof` flops behind trunk gates | at least 85% | 94.7% (17,281 of 18,244) | T23, `make clock-report` |
| SLVT share | at most 25% | 0% at both levels | T23, `make clock-report` |
| static IR drop | 3% per rail over both levels (1% partition, 2% top) | sum 1.35% (VDD), 1.69% (VSS); partition 0.16%, 0.14%; top 1.20%, 1.55% | both release runs, `make ir-sum` on the runs of 790075e and 7a15d28 (runs/signoff/ir_sum.txt) |
| router DRC | none | partition 0, top 0 | P6, T23, `make check-route-drc` |
| coverage | 90% of lines and branches | partition 100% of lines, 98.1% of branches; top 100%, 99.3%, each by the design's own bench | both release runs |
| mutants | 85% of 30, 70% of 20 in control, by the design's own bench at a release | partition 93.3%, 90.0%; top passes the release bars, with 4 survivors by its own bench (8, 10, 11 and 25, listed in runs/signoff/hpp_top.txt, section 1) | release runs at 33143d0 |
| equivalence | proof | the final netlists of P6 and of T23 proved against their RTL with no X allowance (partition exit 0 in 46 s, top exit 0 in 29 s) | `make equiv` at 7a15d28 |

## Release 1.0

Release 1.0 is commit 33143d0. Both levels are signed off at it with the
release bars: `make signoff-part` and then `make signoff-top`, the whole
`signoff run --release` of each level, in the order that `make signoff`
uses, gave SIGNOFF PASS. The runs were made in a clone whose build folder
was empty when it was made at d345ad0 and which was then pulled forward:
its build stages compare their inputs' content, and since d345ad0 the RTL,
the constraints, the flow's stages and the design files are unchanged, so
no stage ran again and the layouts are those that the clone built from
nothing at d345ad0, byte for byte P6 and T23. The partition also passed at
d345ad0 itself.

| level | run | verdict | checks | run time | excerpt |
|---|---|---|---|---|---|
| `hpp_part` | d345ad0 | SIGNOFF PASS | 29 passed, 5 not applicable | 31 minutes, at 8 cores | runs/signoff/hpp_part.txt, section 2 |
| `hpp_part` | 33143d0 | SIGNOFF PASS | 29 passed, 5 not applicable | 41 minutes, at 6 cores beside a CI run | runs/signoff/hpp_part.txt, section 1 |
| `hpp_top` | d345ad0, patience 3 | SIGNOFF FAIL (time-out) | 25 passed; clocks, sdc, constrained and exceptions stopped at the time-out, so record lacked 4 figures | about 3.9 hours, at 12 cores | runs/signoff/hpp_top.txt, section 4 |
| `hpp_top` | 9649126, patience 5 | none (stopped) | 20 passed, then stopped while the shift audit ran alone | 2.1 hours, at 12 cores | runs/signoff/hpp_top.txt, section 2 |
| `hpp_top` | 33143d0, patience 5 | SIGNOFF PASS | 30 passed, 4 not applicable | 4 hours 20 minutes, at 12 cores | runs/signoff/hpp_top.txt, section 1 |

The top's runs hinged on its two port audits (clocks, sdc, constrained,
exceptions), one session a mode over the top's roughly 1,680 ports. In the
passing run they ran side by side, shift in 173 minutes and func in 206,
within the time-out of 300 minutes (patience 5). The first run stopped func
at 180 minutes (patience 3). In the second, sign-off ran them one after the
other, which would have taken about 8 hours: its scheduler lets two timing
sessions of the top run together only while its estimate for them (about
7.9 GB each for the top's 358 MB database) and its own memory fit in 80% of
the machine's 47 GiB, and its own process then held 24.9 GB, against 23.5 GB
in the passing run. The record check found all 20 figures within 2% of
runs/signoff.csv.

The release bars let nothing stand open: signoff/pending is empty, the
record check compares every figure with runs/signoff.csv, and coverage and
mutants count the design's own bench alone. Between d345ad0 and 33143d0,
`git diff d345ad0 33143d0 -- rtl constraints flow designs` shows only the
probe sessions flow/view_period.tcl and flow/edge_repair_probe.tcl, which
no build stage runs; the testbench gained the review cases A1 and S3, which
the sign-off configurations list in their extra benches only, so a release
run does not count them; and the top's patience went from 3 to 5. The
commits after 33143d0 change the bench's A1 case (a window count, built
only under a define that sign-off does not set), bench and probe targets,
the probe session and documents, and no RTL, constraint, flow stage or
design file.

The project's own checks (`make scan-flush scan-flush-broken
four-state-reset four-state-reset-broken flat-timing clock-report
clock-report-tight`) passed in the release clone on the release layouts,
from 15:50 to 16:01 on 2026-12-24, and `make ir-sum-cases ir-sum` passed
there on the two release runs at 33143d0 (sum 1.35% on VDD and 1.69% on
VSS of the 3% per rail; runs/signoff/ir_sum.txt).

What sign-off does not cover on this kit:

- LVS. ASAP7 has no LVS deck, so sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device.
- Full DRC. The deck runs on a random sample of windows (36 of 100 in the
  partition, 279 of 1,395 in the top), and markers in rules that the kit's
  own stock blocks break are counted but not judged.
- The register files. `fakeregfile_128x64` has a LEF and a typical Liberty
  view and no layout, so DRC and LVS take it as a black box with its LEF
  pins, every path through it is timed from the typical view with a 10%
  derate, and the top's power and IR drop rest on the 2.5 mW that the
  configuration assumes for each. These figures are estimates.
- Inside the partitions, the top's crossing and LVS checks stop at the
  partition's pins. The partition's own release run judges its inside.

## Status

RTL freeze is declared at commit 1427074. Its last change held the tracker's
clock gate open for one cycle after each write or halving, because a full
tracker lost every second candidate (found by the bench's every-entry drain
test). One change followed, at 97db62b: the ingress buffer reads its last
entry at pointer values 5 to 7, which the RTL had left undefined, and an
assertion checks after reset that both pointers stay below five
(*Quiraing-HPP design review*, A11).

Closed:

- Release 1.0 at 33143d0: SIGNOFF PASS with the release bars at both
  levels (`hpp_part` 29 passed and 5 not applicable, also at d345ad0;
  `hpp_top` 30 passed and 4 not applicable, in 4 hours 20 minutes), on
  layouts built from an empty build folder (section Release 1.0,
  runs/signoff/hpp_part.txt and runs/signoff/hpp_top.txt, section 1 each).
- Hand-off: *Quiraing-HPP integration* (outline, instances, pins, power and
  IR budget, clocks with the insertion at each pin and in the views, the
  divider and `cfg_phase`, resets, test, hand-off views, estimates and known
  weaknesses) and *Port budgets* (every port group of both levels with its
  budget and its worst slack at SS and FF), both from P6 and T23. `make
  handoff` built every view of both levels from a clean checkout with an
  empty build folder (runs/handoff.txt).
- Cells and area by unit at both levels, with the top's own logic set
  against its 30,000-cell estimate (*Quiraing-HPP specification*, section
  Cells and area by unit, from `make unit-cells` on P6 and T23), and the
  area column of *Runs*.
- Specification, interface, design review, trunk plan with the measured
  latencies, skews, gate arrivals and enable slacks by region, constraints,
  scan, flat timing and protocol models, in doc/.
- RTL of every unit at full size. The testbench passes all twelve runs in
  Verilator and in the four-state simulator, with both figures at target, in
  both release runs. Its reference model follows both victim phases that the
  specification allows after a trace reset, and a sign-off fault in which the
  losing spill wraps past 255 is caught by the bench.
- Every design review item is closed. The last two, A1 (two trace resets
  with the partition's gate closed between them) and S3 (a trace reset in
  each cycle of a crossing), have directed bench cases that pass and that
  fail on patches bringing back each fault (`make bench-review-faults`, in
  CI).
- Both levels through synthesis, scan, floorplan, clock trees, routing, an
  ECO stage, fill, GDS and the hand-off views, with no router violations.
  Partition utilization 65.8% of the routed rows (P6).
- Clock trees per the trunk plan: every insertion, skew, gated-share and SLVT
  target is met at SS and FF (`make clock-report`, T23).
- Scan: 2 chains in the partition and 32 at the top, each in one clock
  domain. The shift simulation passes every chain at both levels and fails
  on each broken case (`make scan-flush`, P6 and T23).
- Four-state reset check: no control output unknown in 4000 cycles after
  reset, on the RTL at 7a15d28 (`make four-state-reset`).
- Equivalence: both levels' final netlists of P6 and T23 are proved equal to
  their RTL with no X allowance (`make equiv`; tools/README.rst gives the
  jobs and the bad inputs tried).
- Own checks on P6 and T23 at 7a15d28, each with its bad case: scan shift,
  four-state reset, flat timing at SS and FF in both modes, the clock report
  against every tree and gate target, the IR sum, the floorplan and
  utilization check, and the router reports. The report scripts of this
  release (port slack, view latency, cells by unit) each have a good and a
  refused bad case in CI.
- CI (`.ci/run`): both levels through detailed routing, ECO and GDS, the
  design groups with coverage and mutants, `signoff run --early` on both
  placed DEFs, the floorplan and scan check, equivalence of both levels'
  final netlists, the partition's routed slack, electrical, routing, macro
  and grid checks, the router reports of both levels, flat timing of both
  levels (fails on negative slack that signoff/pending does not list), the
  scan shift and four-state reset checks, and the report scripts' cases. One
  make runs these jobs, six at a time, each as soon as the files it reads
  exist. `.ci/run` passed on a clean clone of be9bfb0 with an empty HOME in
  1,309 s (22 minutes) beside the partition's release run, and on a clean
  clone of 73eaed1 (layouts P6 and T23) with nothing else running in 947 s
  (16 minutes). Times of the run at 73eaed1:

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

- Mutant survivors at the top: four by the design's own bench in every
  release run (8, 10, 11 and 25; the bars pass), two (10 and 11) with the
  extra bench, which kills 8 and 25. An
  inverted bit of the reset hold counter's decrement gives the same four
  cycles of hold from every reset. A lost reset of partition 2's read
  pointer shows only from some random power-up states of the flattened
  netlist, where the queue deadlocks, and from none in the RTL, so no seed
  catches it in both (*Mutant survivors and their tests*).
- In CI the routed top is judged by flat timing, the equivalence proof, the
  early groups and the router's reports, not by sign-off's timing groups,
  whose port audits took 173 and 206 minutes on T23 in the top's release
  run.
- In T23 the repair on the global routes buffers 14,081 nets into or over
  the partitions (14,922 buffers), where T18 buffered 4. No limit asks for
  them; the layout tool's warning names them as its own crosstalk
  buffering, which it does on global-route estimates only (`make
  edge-repair-probe`). T18 and T19 lacked them by accident: the branch
  balance that their route stage ran before the repair ended in a detailed
  placement that moved its pads, which put the parasitics back on placement
  estimates, so their repairs on the global routes worked on placement
  estimates. `make edge-repair-steps` repeats it on T23's clock-tree
  database: after the balance the repair buffers no net, and with a fresh
  global-route estimate after the balance it buffers 14,073 (tools/README.rst).
  T23 meets every target with the buffers, which stay.
- The partition's slow timing view (P6) states a minimum `clk_trc` period of
  832.997 ps, 0.003 ps under the clock. `make view-period` traced it: the
  view writer states the clock's own period less 4 ppm whenever the paths
  meet it (999.996 ps with the clock at 1,000 ps), and 826.461 ps, the
  paths' own limit, with the clock at 700 ps. The timer's own report gives
  826.45 ps at every period. A timer that reads the view at 833 ps therefore
  sees 0.003 ps of margin where the paths have 6.5 ps. This is a property
  of the view writer, stated in the integration notes, and not a design
  fault.
- Flat hold at FF is +1.6 ps in both modes (T23), met but thin.
- The sign-off fault of a losing spill that wraps past 255 is caught in
  Verilator by the older directed checks (`test=review`, `test=collisions`).
  The two-phase check of `test=export` rejects it only in the four-state
  simulator; in Verilator `test=export` passes on the fault. `make
  bench-review-faults` (in CI) runs that four-state case, which sign-off
  does not.
- The review cases A1 and S3 run outside the design's twelve bench runs,
  in `make bench-review-cases` and in each level's extra bench of sign-off,
  which counts for coverage and mutants except at a release. A1's deadlock
  can arise only while `clk_prof` is slower than the partition's clock, so
  most of its sweeps run `clk_prof` at 1.9 and 1.3 ns. The Verilator
  build of `make bench-review-cases` counts the read side's edges in the
  window (in WAIT, `w_ack` seen low with `w_req` high): 8 edges in 6 of the
  12 slow sweeps, none at one period, and the test fails if no sweep reaches
  it (seen to fail with only the one-period sweep, in `make
  bench-review-faults`). Sign-off's extra bench builds without the count. The S3 faults are reproduced
  by their effects (a credit lost, records sent twice), since a zero-delay
  simulation cannot show a clear inside a setup window.

## Building

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off groups lock, design, bench, coverage and mutants at both levels; both levels through detailed routing, ECO, fill, GDS and final views; `signoff run --early` on both placed DEFs; the floorplan and scan target check; equivalence of both levels' final netlists; the partition's routed groups of sign-off (slack, electrical, routing, macros, grid); the router reports of both levels; flat timing; the scan shift and four-state reset checks with their bad cases; the review cases A1 and S3 with their fault patches |
| `make signoff` | rebuilds both levels, runs the whole `signoff run --release` of the partition and then of the top (`SIGNOFF_CORES`, 8 by default), and the project's own checks (`make own-checks`) |
| `make signoff-part`, `make signoff-top` | one level's whole run with the release bars; the top's reads the partition's run in `build/signoff/hpp_part` |
| `make port-slack` | the worst slack of every port group at SS and FF, from the endpoint tables of both levels' sign-off runs (*Port budgets*) |
| `make unit-cells` | standard cells and area by RTL unit of both levels, synthesized against routed |
| `make view-latency` | the clock insertion that each level's timing views state (*Quiraing-HPP integration*) |
| `make edge-repair-probe` | the top's route-stage repair repeated on global-route and on placement estimates, with the count of buffers that each inserts |
| `make edge-repair-steps` | the same repair on global-route estimates after each variant of steps in `EDGE_PROBE_VARIANTS` (the T18 branch balance, a detailed placement, a fresh estimate, a timing update) |
| `make view-period` | the minimum `clk_trc` period that the partition's slow view states, written with the clock at 700, 833 and 1,000 ps, beside the timer's own figure |
| `make bench-review-cases` | the directed bench cases of design review items A1 and S3 (`test=reset_twice`, `test=reset_crossing`) in Verilator |
| `make bench-review-faults` | those cases on copies of the RTL patched with each review fault (tests/cases/faults), each of which must fail; A1 with only its one-period sweep, which must fail on its window count; `test=export` in the four-state simulator on the losing-spill fault, which must fail |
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
| scripts/ | the floorplan and scan target check, the scan shift generator, the IR drop sum, the port-slack, view-latency and cells-by-unit reports |
| doc/ | specification, interface, design review, trunk plan, constraints, models, scan, flat timing |
| runs/ | the run table, run records and the sign-off figures |
| tests/cases/ | inputs the project writes for its own checks |
