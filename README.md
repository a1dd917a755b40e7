# Quiraing-HPP

Quiraing-HPP counts the hot paths of the eight cores of one cluster. Each core
retires up to four branches per trace cycle into its own trace partition
(`hpp_part`), which rebuilds path signatures, hashes them and merges repeats in
a combining cache. Evictions cross into the profiler clock and are added into a
count table of eight SRAM banks in the top (`hpp_top`), and a 16-entry top-k
tracker exports the hottest paths. The block is built for ASAP7 at 1.2 GHz
(833 ps) from one hardened partition placed eight times and the top.

![hpp_top routed (run T18): four partitions on each long edge, the spine with four bank columns](runs/hpp_top_routed.png)

The specification is in doc/ (start with *Quiraing-HPP specification* and
*Quiraing-HPP interface*). See Status for what is signed off.

## Targets and results

The figures come from the layouts of runs P5 (partition) and T18 (top),
which the flow as committed at b0fb6da builds, and from the whole sign-off
runs and checks named. Later commits change the equivalence job, CI, the
testbench's extra tests and checks, sign-off settings, documents and records,
and no input of the layout. RTL freeze is at commit 1427074: no RTL file has
changed since. runs/README.rst lists every run and runs/records/ gives the
reasons.

| target | limit | measured | run |
|---|---|---|---|
| clock, partition | 833 ps at SS, 5% OCV, 25 ps setup uncertainty | setup +10.5 ps, hold +12.0 ps (sign-off, every mode and corner) | P5, whole sign-off run |
| clock, top | as above | flat across both levels: setup +2.8 ps at SS, hold +4.0 ps at FF; flow extraction with the partition views: setup +6.8 ps, hold +7.3 ps; sign-off's slack check passes every mode and corner | T18, `make flat-timing`, ECO log, whole top sign-off run at 423fde9 |
| shift mode | 5 ns | flat: setup +1528.6 ps, hold +4.0 ps at FF | T18, `make flat-timing` |
| bank updates per 1000 cycles | 1000 | 1001 | bench run `test=workload` |
| branches per 1000 trace cycles | 4000 | 4000 | bench run `test=workload` |
| cells per partition | about 35,000 placed | 43,249 routed (`CC_ENTRIES` 32) | P5 |
| top's own cells | 60,000 (sign-off bar 1.5 times) | 86,515 synthesized (sign-off size check passes), 122,777 routed | T18 |
| partition utilization | 66% | 71% routed | P5 |
| outlines | | partition 92.88 x 92.88 um, die 437.40 x 295.92 um, channels 10.80 um | P5, T18 |
| routing layers | partition M6, top M7 | M6, M7 | flow settings |
| `clk_prof` insertion and skew | 650 ps, 120 ps, 60 ps in a region | 564 to 624 ps at SS, 59 ps over the block, at most 33 ps in a region (FF: 342 to 379 ps, 37 ps) | T18, `make clock-report` |
| `clk_cfg` insertion and skew | 450 ps, 60 ps | 392 to 398 ps, 6 ps at SS | T18, `make clock-report` |
| `clk_trcK` insertion and skew | 380 ps, 60 ps | 209 to 237 ps, at most 24 ps at SS | T18, `make clock-report` |
| `clk_prof` flops behind trunk gates | at least 85% | 94.7% (17,281 of 18,244) | T18, `make clock-report` |
| SLVT share | at most 25% | 0% at both levels | T18, `make clock-report` |
| static IR drop | 3% per rail over both levels (1% partition, 2% top) | sum 1.42% (VDD), 1.86% (VSS); partition 0.14%, 0.15%; top 1.28%, 1.71% | whole sign-off runs of P5 and T18, `make ir-sum` (runs/signoff/ir_sum.txt) |
| router DRC | none | partition 0, top 0 | P5, T18 |
| coverage | 90% of lines and branches | top bench: 100% of lines, 99.3% of branches; partition 100%, 98.1% | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | partition 30 of 30, 20 of 20; top 28 of 30, 20 of 20 (own bench alone 86.7%, 100%) | sign-off mutant check, whole runs at e6b9bd1 (partition) and 423fde9 (top) |
| equivalence | proof | both levels' final netlists proved against their RTL (partition exit 0 in 24 s, top exit 0 in 13 s) | `make equiv` |

## Status

RTL freeze is declared at commit 1427074. Its last change held the tracker's
clock gate open for one cycle after each write or halving, because a full
tracker lost every second candidate (found by the bench's every-entry drain
test). Coverage joined CI at the freeze.

Closed:

- Specification, interface, design review, trunk plan with the measured
  latencies and skews by region, constraints, scan, flat timing and protocol
  models, in doc/.
- RTL of every unit at full size; the testbench passes all twelve runs in
  Verilator with both figures at target, from a zero start and from
  sign-off's random and all-ones starts on both netlists of each level.
- Both levels through synthesis, scan, floorplan, clock trees, routing, an
  ECO stage, fill, GDS and the hand-off views (`make handoff`), with no
  router violations.
- Timing closed at both levels: sign-off's slack check passes every mode
  and corner at the partition (P5) and at the top with the partition views
  (T18, in the top's whole run at 423fde9), and flat timing across both levels
  passes at SS and FF in both modes (T18).
- Clock trees per the trunk plan: every insertion, skew, gated-share and SLVT
  target is met at SS and FF (`make clock-report`, T18).
- Scan: 2 chains in the partition and 32 at the top, each in one clock
  domain, stitched by location and, after the tree, leaf by leaf; the
  divider's toggle stays a plain flop, and its bypass leg has delay cells
  that keep `clk_cfg` at its functional latency in shift. The shift
  simulation passes every chain at both levels and fails on each broken case
  (`make scan-flush`).
- Four-state reset check: no control output unknown in 4000 cycles after
  reset (`make four-state-reset`).
- Equivalence: both levels' final netlists are proved equal to their RTL
  (`make equiv`; tools/README.rst gives the jobs and the bad inputs tried).
- Whole sign-off run of the partition at commit e6b9bd1: SIGNOFF PASS, 27
  checks, with no mutant survivor (runs/signoff/hpp_part.txt).
- Whole sign-off run of the top at commit 423fde9, on the layout of T18
  with the partition's views and GDS of P5: SIGNOFF PASS, 29 checks, in
  20,825 s (5.8 hours) (runs/signoff/hpp_top.txt). The sign-off process itself grows to
  about 25 GB, so on a machine of 48 GB it runs the port audits of the two
  modes one after the other, each close to two hours.
- Coverage and mutants meet their bars at both levels. Every mutant that
  survived the bench got a test, except two at the top that no test can
  reach (runs/records/mutant_tests.rst).
- CI (`.ci/run`): both levels through detailed routing, ECO and GDS, the
  design groups with coverage and mutants, `signoff run --early` on both
  placed DEFs, the floorplan and scan check, equivalence of both levels'
  final netlists, the partition's routed slack, electrical, routing, macro
  and grid checks, the router reports of both levels, flat timing of both
  levels (fails on negative slack that signoff/pending does not list), the
  scan shift and the four-state reset checks. `.ci/run` passed on a clean
  clone of e6b9bd1, with an empty HOME, in 50 minutes.

Open (the four-state export run has its row in signoff/pending):

- The bench's export run fails in the four-state simulator only: the victim
  phase after a trace reset, which the specification leaves open, differs
  between the simulators in a case that the ports cannot tell apart.
- Two mutant survivors at the top (28 of 30 caught, bar 26). An inverted
  bit of the reset hold counter's decrement gives the same four cycles of
  hold from every reset. A lost reset of partition 2's read pointer shows
  only from some random power-up states of the flattened netlist, where the
  queue deadlocks, and from none in the RTL, so no seed catches it in both.
- In CI the routed top is judged by flat timing, the equivalence proof and
  the router's reports, not by sign-off's timing groups, whose audits take
  over an hour at the top.

Weaknesses found and not mended (RTL frozen):

- Each ingress buffer has five entries behind a 3-bit read pointer, so the
  RTL reads outside the buffer at pointers 5 to 7. The pointer never gets
  there after reset, but the equivalence job has to let that read take any
  value.

Both levels are signed off: the partition by its whole run at e6b9bd1 and
the top by its whole run at 423fde9, each ending in SIGNOFF PASS. The
bench's four-state export row in signoff/pending stays open.

## Building

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off groups lock, design, bench, coverage and mutants at both levels; both levels through detailed routing, ECO, fill, GDS and final views; `signoff run --early` on both placed DEFs; the floorplan and scan target check; equivalence of both levels' final netlists; the partition's routed groups of sign-off (slack, electrical, routing, macros, grid); the router reports of both levels; flat timing; the scan shift and four-state reset checks with their bad cases |
| `make signoff` | rebuilds both levels, runs the whole `signoff run` of the partition and then of the top, and the project's own checks (`make own-checks`) |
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
| scripts/ | the floorplan and scan target check, the scan shift generator, the IR drop sum |
| doc/ | specification, interface, design review, trunk plan, constraints, models, scan, flat timing |
| runs/ | the run table, run records and the sign-off figures |
| tests/cases/ | inputs the project writes for its own checks |
