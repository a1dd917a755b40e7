# Quiraing-HPP

Quiraing-HPP counts the hot paths of the eight cores of one cluster. Each core
retires up to four branches per trace cycle into its own trace partition
(`hpp_part`), which rebuilds path signatures, hashes them and merges repeats in
a combining cache. Evictions cross into the profiler clock and are added into a
count table of eight SRAM banks in the top (`hpp_top`), and a 16-entry top-k
tracker exports the hottest paths. The block is built for ASAP7 at 1.2 GHz
(833 ps) from one hardened partition placed eight times and the top.

![hpp_top routed (run T14): four partitions on each long edge, the spine with four bank columns](runs/hpp_top_routed.png)

The specification is in doc/ (start with *Quiraing-HPP specification* and
*Quiraing-HPP interface*). The design is not signed off: see Status.

## Targets and results

The figures come from the layouts of runs P4 (partition) and T14 (top),
which the flow as committed at 7cfa8d1 builds, and from the whole sign-off
runs named. Later commits change the top's constraints to an equivalent form
(the synthesized top is identical, and flat timing reads the same), checks
and documents. RTL freeze is at commit 1427074: no RTL file has changed
since. runs/README.rst lists every run and runs/records/ gives the reasons.

| target | limit | measured | run |
|---|---|---|---|
| clock, partition | 833 ps at SS, 5% OCV, 25 ps setup uncertainty | setup +1.7 ps, hold +12.1 ps (sign-off, every mode and corner) | P4, whole sign-off run |
| clock, top | as above | flat across both levels: setup -19.8 ps at SS (tracker minimum to chain stage 3), hold +2.8 ps at FF; sign-off with the partition views: setup -3.4 ps at 13 endpoints (all listed) | T14, `make flat-timing`, top whole run |
| shift mode | 5 ns | flat: setup +1498 ps; hold -18.9 ps at FF on 151 paths from `clk_cfg` to `clk_prof` registers (listed) | T14, `make flat-timing` |
| bank updates per 1000 cycles | 1000 | 1001 | bench run `test=workload` |
| branches per 1000 trace cycles | 4000 | 4000 | bench run `test=workload` |
| cells per partition | about 35,000 placed | 37,817 routed (`CC_ENTRIES` 32) | P4 |
| top's own cells | 60,000 (sign-off bar 1.5 times) | 86,358 synthesized (sign-off size check passes), 106,703 routed | T14 |
| partition utilization | 66% | 66% routed | P4 |
| outlines | | partition 92.88 x 92.88 um, die 437.40 x 295.92 um, channels 10.80 um | P4, T14 |
| routing layers | partition M6, top M7 | M6, M7 | flow settings |
| `clk_prof` insertion and skew | 650 ps, 120 ps, 60 ps in a region | 554 to 600 ps at SS, 46 ps over the block, at most 31 ps in a region (FF: 337 to 368 ps, 31 ps) | T14, `make clock-report` |
| `clk_cfg` insertion and skew | 450 ps, 60 ps | 407 to 416 ps, 9 ps at SS | T14, `make clock-report` |
| `clk_trcK` insertion and skew | 380 ps, 60 ps | 203 to 226 ps, at most 19 ps at SS | T14, `make clock-report` |
| `clk_prof` flops behind trunk gates | at least 85% | 94.7% (17,281 of 18,244) | T14, `make clock-report` |
| SLVT share | at most 25% | 0% at both levels | T14, `make clock-report` |
| static IR drop | 3% per rail over both levels (1% partition, 2% top) | sum 1.90% (VDD), 2.60% (VSS); partition 0.17%, 0.16%; top 1.73%, 2.45% (VSS over the top's 2%, listed) | whole sign-off runs, `make ir-sum` (runs/signoff/ir_sum.txt) |
| router DRC | none | partition 0, top 0 | P4, T14 |
| coverage | 90% of lines and branches | top bench: 100% of lines, 99.3% of branches; partition 100%, 98.1% | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 in control | partition passes; top 26 of 30, 20 of 20 | sign-off mutant check |
| equivalence | proof | partition's final netlist proved against its RTL (exit 0, 40 s); top undecided (listed) | `make equiv-part` |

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
  sign-off's random and all-ones starts on both netlists of the partition.
- Both levels through synthesis, scan, floorplan, clock trees, routing, an
  ECO stage, fill, GDS and the hand-off views (`make handoff`), with no
  router violations.
- Clock trees per the trunk plan: every insertion, skew, gated-share and SLVT
  target is met at SS and FF (`make clock-report`).
- Scan: 2 chains in the partition and 32 at the top, each in one clock
  domain, stitched by location and, after the tree, leaf by leaf; the
  divider's toggle stays a plain flop. The shift simulation passes every
  chain at both levels and fails on each broken case (`make scan-flush`).
- Four-state reset check: no control output unknown in 4000 cycles after
  reset (`make four-state-reset`).
- Whole sign-off run of the partition: SIGNOFF PASS, 27 checks
  (runs/signoff/hpp_part.txt).
- Coverage and mutants meet their bars at both levels.
- CI (`.ci/run`): both levels through detailed routing, ECO and GDS, the
  design groups with coverage and mutants, `signoff run --early` on both
  placed DEFs, the floorplan and scan check, equivalence of the partition's
  final netlist, the partition's routed slack, electrical, routing, macro
  and grid checks, the router reports of both levels, flat timing of both
  levels (fails on negative slack that signoff/pending does not list), the
  scan shift and the four-state reset checks.

Open (each with its figure in signoff/pending):

- Top timing, flat across both levels: setup -19.8 ps at SS on 366 paths
  from the tracker's minimum to chain stage 3, where on-chip variation over
  the unshared clock paths of the west region and column 3 costs some 60 ps;
  scan-shift hold -18.9 ps at FF on 151 paths from `clk_cfg` to `clk_prof`
  registers. A shorter tree under the gates or a centre-fed trunk is the
  next step (runs/records/top_clock_routing.rst).
- Whole sign-off run of the top (runs/signoff/hpp_top.txt): started on the
  final layout at commit 2316c09, and not finished when work stopped, since
  its timing audits take well over an hour. Passed: lock, size, design,
  structure, bench, coverage, equiv, gatesim, rtl, placement, grid, lvs,
  macros, mutants, drc, power, parasitics. Failed, each listed in
  signoff/pending: crossings (entries written since; `--only crossings`
  passes 9 of 9), setup -3.4 ps at SS on 13 endpoints after bank 4's
  register file read, the partitions' `clk_trc` minimum period from their
  timing view (-5.4 ps), scan-shift hold -16.4 ps at FF, VSS drop 2.45%
  against the top's 2% (the sum over both levels, 2.60%, is within 3%), and
  the slew of `test_mode`, which the port buffering leaves out because it is
  under case analysis. Not yet reported by that run: clocks, sdc,
  constrained, exceptions, levels and the record of its figures.
- The top's equivalence proof is undecided (exit 2 in every job tried); the
  sign-off command's own equivalence and RTL checks of the top pass, and CI
  proves the partition only.
- The bench's export run fails in the four-state simulator only: the victim
  phase after a trace reset, which the specification leaves open, differs
  between the simulators in a case that the ports cannot tell apart.
- Mutant survivors at the top (26 of 30 caught, bar 26): the busy of bank 1,
  the reset hold length and the enable of pair gate 1, each of which only
  keeps a clock gate open longer and cannot be seen at the ports, and
  partition 2's read pointer reset, which the flush clears one edge later.
- In CI the routed top is judged by flat timing and the router's reports,
  not by sign-off's timing groups, which take over an hour at the top.

The design is not signed off.

## Building

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off groups lock, design, bench and mutants at both levels; both levels through detailed routing, ECO, fill, GDS and final views; `signoff run --early` on both placed DEFs; the floorplan and scan target check; equivalence of the partition's final netlist; the routed groups of sign-off (slack, electrical, routing, constrained, exceptions, sdc, macros, grid, placement) at both levels; the scan shift and four-state reset checks with their bad cases |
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
