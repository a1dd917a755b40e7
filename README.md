# Quiraing-HPP

Quiraing-HPP counts the hot paths of the eight cores of one cluster. Each core
retires up to four branches per trace cycle into its own trace partition
(`hpp_part`), which rebuilds path signatures, hashes them and merges repeats in
a combining cache. Evictions cross into the profiler clock and are added into a
count table of eight SRAM banks in the top (`hpp_top`), and a 16-entry top-k
tracker exports the hottest paths. The block is built for ASAP7 at 1.2 GHz
(833 ps) from one hardened partition placed eight times and the top.

![hpp_top placed (run F3): four partitions on each long edge, the spine with four bank columns of four register files](runs/hpp_top_placed.png)

The specification is in doc/ (start with *Quiraing-HPP specification* and
*Quiraing-HPP interface*). The design is not signed off: see Status.

## Targets and results

Figures come from the runs named, made between commits 04f701c and d84894e
(the RTL and constraints did not change between them, and the top's power straps changed before run R2). runs/README.rst lists every
run and runs/records/ gives the reasons.

| target | limit | measured | run |
|---|---|---|---|
| clock, both levels | 833 ps at SS, 5% OCV, 25 ps setup uncertainty | partition +4.3 ps placed, -0.8 ps routed at 1 endpoint; top +37.9 ps placed, -47.0 ps routed (grant loop of bank 7) | P3, R-P3 (`signoff --only slack`), F3, R2 (the router's own timing) |
| shift mode | 5 ns | partition +1281 ps, top +1568 ps placed | P3, F3 |
| hold at FF | 8 ps uncertainty | partition +11.3 ps routed; top -337 ps at `scan_out[25]` after routing | R-P3, R2 |
| bank updates per 1000 cycles | 1000 | 1001 | bench run `test=workload` |
| branches per 1000 trace cycles | 4000 | 4000 | bench run `test=workload` |
| cells per partition | about 35,000 placed | 36,923 placed (`CC_ENTRIES` 32) | P3 |
| top's own cells | 60,000 (sign-off bar 1.5 times) | 86,203 synthesized, 99,007 placed | F3 |
| partition utilization | 66% | 64.1% placed, 65.2% routed | P3 |
| channels | at most 12 um | 10.80 um | F3 |
| routing layers | partition M6, top M7 | M6, M7 | flow settings |
| SLVT share | at most 25% | 0% (RVT and LVT only) | synthesis libraries |
| `clk_prof` insertion and skew | 650 ps, 120 ps, 60 ps in a region | top 440 to 624 ps, 185 ps over the block (open) | top route R1, earlier floorplan |
| `clk_trcK` insertion and skew | 380 ps, 60 ps | partition 160 to 202 ps at SS | routed partition |
| `clk_cfg` insertion and skew | 450 ps, 60 ps | not yet measured at one corner | |
| `clk_prof` flops behind trunk gates | at least 85% | not yet measured | |
| static IR drop | 3% per rail (1% partition, 2% top) | not yet run | |
| router DRC | none | partition 0, top 0 | R-P3, R2 |
| top-level equivalence | proof | partition proved (exit 0, 24 s); top undecided | `make equiv` |


## Status

Closed:

- Specification, interface, design review (findings R1 to R10, the five
  cases of the second review, and the findings made while building) and the
  first trunk plan, in doc/.
- Murphi models of the eviction path and the bank pipeline; they pass, and
  each counterexample they found is a bench case (doc/models.rst).
- RTL of every unit at full size; the testbench passes all twelve runs in
  Verilator with both figures at target.
- Both levels synthesized, floorplanned, scan-swapped, stitched and placed at
  833 ps within 5% of the period in both modes, and the partition routed to
  GDS with no router DRC.
- CI (`.ci/run`): the sign-off groups lock, design, bench and mutants at both levels,
  the flow through placement at both levels and through GDS at the partition,
  `signoff run --early` on both placed DEFs, the floorplan and scan target
  check, equivalence of the partition's placed netlist, and the routed
  partition's slack, electrical and routing checks.

Open (each with its figure in signoff/pending where sign-off or a project
check measures it):

- Mutants: the partition meets both bars (27 of 30, 17 of 20); the top's
  survivors of its first draw fell from 12 to 7 against the new runs (23 of 30
  against 26), and the owed-halving counts of single sets need a test that
  decays a key in every set.
- The routed partition misses setup by 0.8 ps at one endpoint; no ECO stage.
- The top routes with no router DRC but misses setup by 47 ps on the grant
  loop of the easternmost bank and hold by 337 ps at one scan output, and its
  clock tree misses the block skew limit. Routing the top is not yet in CI.
- The top's equivalence proof is undecided; CI proves the partition only.
- No whole `signoff run` of either level yet, no IR drop, no flat timing, no
  scan shift simulation, no four-state reset simulation script, no RTL freeze.
- The bench's export run fails in the four-state simulator (the reference
  model assumes one victim phase after reset) and the reset sweep over each
  cycle of a crossing is not written.

The design is not signed off.

## Building

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off groups lock, design, bench and mutants at both levels, synthesis and placement of both levels, the partition's clock tree, routing and GDS, `signoff run --early` on both placed DEFs, the floorplan and scan target check, equivalence of the partition's placed netlist, and the routed partition's slack, electrical and routing checks |
| `make place-part views-part place-top` | the flow through placement |
| `make cts-part route-part gds-part views-final-part` | the partition to GDS and its final views |
| `make cts-top route-top gds-top` | the top's trunk, trees and routing |
| `make handoff` | lists the hand-off views of each level, and fails on a missing one |
| `make bench-verilator`, `make bench-4state` | the testbench in either simulator |
| `make model` | the two Murphi models (outside CI; needs the `rumur` package) |
| `make equiv` | equivalence of each level's last netlist with the RTL |
| `make check-floorplan` | the floorplan and scan target check, and its own bad cases |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/hpp-build build`); `.ci/run` makes a fresh one.

The project needs the sign-off command `signoff` (version 1.6d), the EDA tools
named in tools/README.rst with their versions and which step each runs,
OpenROAD, KLayout and Verilator, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | common wrappers, the partition, the top, and the register file's simulation model |
| tb/ | the top-level testbench and the SystemVerilog reference model |
| model/ | the Murphi models of the eviction path and the bank pipeline |
| constraints/ | SDC for each level and mode |
| flow/ | the layout stages and the settings of each level |
| tools/ | synthesis script and the tools' command lines |
| signoff/, designs/ | sign-off configuration, locked limits, pending list |
| scripts/ | the floorplan and scan target check |
| doc/ | specification, interface, design review, trunk plan, constraints, models |
| runs/ | the run table and run records |
| tests/cases/ | inputs the project writes for its own checks |
