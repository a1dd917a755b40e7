# Quiraing-HPP

Quiraing-HPP counts the hot paths of the eight cores of one cluster. Each core
retires up to four branches per trace cycle into its own trace partition
(`hpp_part`), which rebuilds path signatures, hashes them and merges repeats in
a combining cache. Evictions cross into the profiler clock and are added into a
count table of eight SRAM banks in the top (`hpp_top`), and a 16-entry top-k
tracker exports the hottest paths. The block is built for ASAP7 at 1.2 GHz
(833 ps) from one hardened partition placed eight times and the top.

![hpp_top routed (run T27): four partitions on each long edge, the spine with four bank columns](runs/hpp_top_routed.png)

The specification is in doc/ (start with *Quiraing-HPP specification* and
*Quiraing-HPP interface*). See Status for what is signed off, and tools/ for
the tools that the flow runs at each step.

## Release 1.3

Release 1.3 is commit 9b46185, and its layouts are runs P7 (partition) and
T27 (top), which the flow as committed at 6cb7ed8 builds. Both levels are
signed off with the release bars, in a clone of the repository whose layouts
were built there and are byte for byte those of the working build:

| level | run | verdict | checks | run time | output |
|---|---|---|---|---|---|
| `hpp_part` | 9b46185 | SIGNOFF PASS | 29 passed, 5 not applicable | 55 minutes, at 6 cores | runs/signoff/hpp_part.txt, section 1 |
| `hpp_top` | 9b46185, patience 5 | SIGNOFF PASS | 30 passed, 4 not applicable | 4 hours 4 minutes, at 11 cores | runs/signoff/hpp_top.txt, section 1 |

The partition's run shared the machine with a CI run for its first 30 minutes and with the top's run for its last 24. The top's port audit of the functional mode at SS took from 57 minutes to 4 hours 2 minutes into its run, within the time-out of 300 minutes (patience 5), and both record checks found all 20 figures within 2% of runs/signoff.csv. Partition: setup +23.3 ps (`rst_prof_n` into the credit counter), hold +10.4 ps (a scan input at FF), 7.845 mW. Top: setup +14.0 ps (a register file's read data into a bank counter at SS), hold +7.3 ps (a retire input at FF), recovery +706.8 ps, removal +142.3 ps, 163.18 mW.

Release 1.3 mends the enable handshake of release 1.2 (21c3aa5) across
trace resets and queue flushes. The slave took a low `st_drained` as the
partition's sign that it had seen its enable, but `rst_trcK_n` and the
queue flushes also lowered it, and `rst_trcK_n` restarted the partition's
enable synchronizer, so a waiting `HASH_SEED` could reach a partition that
then took lanes. Now `st_drained` and the enable synchronizer take no reset,
the flag falls only for the partition's own enable, lanes and entries, and
the top builds `STATUS` from the flag and its own view of each queue
(*Quiraing-HPP specification*, sections Disable and drain and Configuration
and status). The tests `test=seed_trace_reset` and
`test=seed_trace_reset_write` fail on the RTL of 00224b0 and pass on the
release. Both levels were laid out again, and two flow changes came with
them: the partition's repair on the global routes sizes without buffering,
and the top's ECO repairs setup against port budgets that take no credit
for a shared clock path. runs/records/seed_flag.rst gives the cause, the
fix, the trials and the figures before and after. No ECO or metal-change
script was written for this release, and none became unneeded.

The project's own checks (`make equiv flat-timing scan-flush
four-state-reset check-route-drc clock-report unit-cells check-floorplan`)
passed on P7 and T27 in the working build at 6cb7ed8, `make
bench-reset-cases` and `make bench-reset-cases-4state` passed on the RTL of
b8d0c3d with the tests of cd71417 (the two-state target with its two listed
misses), and `.ci/run` passed on a clean clone of 9b46185 with an empty HOME in 1,666 s, beside the partition's release run. `make ir-sum` on the two release runs gives
1.36% on VDD and 1.70% on VSS of the 3% per rail (runs/signoff/ir_sum.txt).

What sign-off does not cover on this kit:

- LVS. ASAP7 has no LVS deck, so sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device.
- Full DRC. The deck runs on a random sample of windows (36 of 100 in the partition, 279 of 1,395 in the top), and
  markers in rules that the kit's own stock blocks break are counted but not
  judged.
- The register files. `fakeregfile_128x64` has a LEF and a typical Liberty
  view and no layout, so DRC and LVS take it as a black box with its LEF
  pins, every path through it is timed from the typical view with a 10%
  derate, and the top's power and IR drop rest on the 2.5 mW that the
  configuration assumes for each. These figures are estimates.
- Inside the partitions, the top's crossing and LVS checks stop at the
  partition's pins. The partition's own release run judges its inside.

Earlier releases, each signed off at both levels with the release bars; their
defects and runs are in the run records named:

| release | commit | layouts | sign-off output | record |
|---|---|---|---|---|
| 1.2 | 21c3aa5 | P6, T26 | section 2 of runs/signoff/hpp_part.txt and hpp_top.txt | runs/records/seed_handshake.rst |
| 1.1 | a979997 | P6, T25 | section 3 | runs/records/reset_mend.rst |
| 1.0 | 33143d0 | P6, T23 | section 4 | runs/README.rst |

## Targets and results

The figures come from the layouts P7 and T27, from the release runs of 1.3
at 9b46185 (partition) and 9b46185 (top), and from the checks
named, run on P7 and T27 in the working build at 6cb7ed8. *Runs*
(runs/README.rst) lists every run, and runs/records/ gives the reasons.

| target | limit | measured | run |
|---|---|---|---|
| clock, partition | 833 ps at SS, 5% OCV, 25 ps setup uncertainty | setup +23.3 ps, hold +10.4 ps (sign-off, every mode and corner) | P7, partition release run |
| clock, top | as above | sign-off with the partition views: setup +14.0 ps, hold +7.3 ps, recovery +706.8 ps, removal +142.3 ps, every mode and corner; flat across both levels: setup +11.8 ps at SS, hold +4.8 ps at FF; flow extraction: setup +11.9 ps, hold +7.7 ps | T27, top release run, `make flat-timing`, ECO log |
| shift mode | 5 ns | flat: setup +1526.4 ps at SS, hold +4.8 ps at FF | T27, `make flat-timing` |
| bank updates per 1000 cycles | 1000 | 1001 | bench run `test=workload` in both release runs |
| branches per 1000 trace cycles | 4000 | 4000 | bench run `test=workload` in both release runs |
| cells per partition | about 35,000 placed (estimate), 70,000 planned in the limits | 31,882 synthesized, 41,348 routed with taps | P7, `make unit-cells` |
| top's own cells | 30,000 (first estimate), 60,000 planned in the limits (sign-off bar 1.5 times) | 86,967 synthesized (sign-off size check passes), 136,947 routed with taps (*Quiraing-HPP specification*, section Cells and area by unit) | T27, `make unit-cells` |
| partition utilization | 66% of the routed cells | 66.2% routed (5,707.6 of 8,626.7 um2), 62.0% placed | P7, `make check-floorplan` |
| outlines | partition die at most 9,220 um2, top die at most 136,000 um2 | partition 95.04 x 95.04 um (9,032.6 um2), die 446.04 x 300.24 um (133,918.1 um2), channels 10.80 um | P7, T27, sign-off goals in both release runs |
| routing layers | partition M6, top M7 | M6, M7 | flow settings |
| `clk_prof` insertion and skew | 650 ps, 120 ps, 60 ps in a region | 538.8 to 589.1 ps at SS, 50.3 ps over the block, at most 31.1 ps in a region (FF: 324.6 to 359.8 ps, 35.2 ps) | T27, `make clock-report` |
| `clk_cfg` insertion and skew | 450 ps, 60 ps | 367.1 to 378.6 ps, 11.5 ps at SS | T27, `make clock-report` |
| `clk_trcK` insertion and skew | 380 ps, 60 ps | 233.9 to 252.4 ps, at most 15.7 ps at SS | T27, `make clock-report` |
| `clk_prof` flops behind trunk gates | at least 85% | 94.7% (17,281 of 18,252) | T27, `make clock-report` |
| SLVT share | at most 25% | 0% at both levels | T27, `make clock-report` |
| static IR drop | 3% per rail over both levels (1% partition, 2% top) | sum 1.36% (VDD), 1.70% (VSS); partition 0.15%, 0.14%; top 1.20%, 1.56% | both release runs, `make ir-sum` (runs/signoff/ir_sum.txt) |
| router DRC | none | partition 0, top 0 | P7, T27, `make check-route-drc` |
| coverage | 90% of lines and branches | partition 100% of lines, 98.1% of branches; top 100%, 99.3%, each by the design's own bench | both release runs |
| mutants | 85% of 30, 70% of 20 in control, by the design's own bench at a release | partition 93.3%, 90.0%; top 86.7%, 100%, with 4 survivors by its own bench (8, 10, 11 and 25, listed in runs/signoff/hpp_top.txt, section 1) | both release runs |
| equivalence | proof | the final netlists of P7 and T27 proved against their RTL with no X allowance (partition exit 0 in 43 s, top in 17 s, at 6cb7ed8) | `make equiv` |

## Status

RTL freeze is declared at commit 1427074. Four changes followed it: at
97db62b the ingress buffer's read became defined at every pointer value
(*Quiraing-HPP design review*, A11), at 6da3466 the reset mend of the
configuration domain (release 1.1), at ce2221c the enable handshake that
keeps the partitions' seed copy still (release 1.2), and at b8d0c3d the
drained flag without reset that makes the handshake hold across trace
resets and queue flushes (release 1.3).

Closed:

- Release 1.3: SIGNOFF PASS with the release bars at both levels at 9b46185 (`hpp_part` 29 passed and 5 not applicable, `hpp_top` 30 passed and 4 not applicable in 4 hours 4 minutes), on P7 and T27 built in the release clone (section Release 1.3, runs/signoff/hpp_part.txt and runs/signoff/hpp_top.txt, section 1 each).
- The seed copy across trace resets and queue flushes. `test=seed_trace_reset`
  and `test=seed_trace_reset_write` sweep core 5 from 2.0 to 16.4 ns, the
  `CTRL` = 0 write from one cycle before to four after `rst_trc5_n` rises and
  three overlaps of `rst_prof_n` and `rst_trc5_n`, 144 points each, and check
  every execution's key from an export. On 00224b0, 37 and 36 points fail;
  on the release all pass in both simulators. They run at the end of
  `test=resets`, so sign-off's bench, gate-level runs and mutants run them,
  and in `make bench-reset-cases` and its four-state twin.
- The defects of releases 1.0 to 1.2, with their tests (runs/records/,
  *Quiraing-HPP specification*, section Verification).
- Hand-off: *Quiraing-HPP integration* (outline, instances, pins, power and
  IR budget, clocks with the insertion at each pin and in the views, the
  divider and `cfg_phase`, resets, test, hand-off views, estimates and known
  weaknesses) and *Port budgets*, with the layout figures of P7 and T27.
- Cells and area by unit at both levels (*Quiraing-HPP specification*,
  section Cells and area by unit, `make unit-cells` on P7 and T27).
- Specification, interface, design review, trunk plan, constraints, scan,
  flat timing and protocol models, in doc/.
- RTL of every unit at full size. The testbench passes all twelve runs in
  Verilator and in the four-state simulator, with both figures at target, in
  both release runs. A sign-off fault in which the losing spill wraps past
  255 is caught by the bench.
- Every design review item is closed, A1 and S3 with directed bench cases
  that fail on patches bringing back each fault (`make bench-review-faults`,
  in CI).
- Both levels through synthesis, scan, floorplan, clock trees, routing, an
  ECO stage, fill, GDS and the hand-off views, with no router violations.
- Clock trees per the trunk plan: every insertion, skew, gated-share and SLVT
  target is met at SS and FF (`make clock-report`, T27).
- Scan: 2 chains in the partition and 32 at the top, each in one clock
  domain. The shift simulation passes every chain at both levels and fails
  on each broken case (`make scan-flush`, P7 and T27).
- Four-state reset check: no control output unknown in 4000 cycles after
  reset, and the AXI4-Lite ready and valid outputs 0 through a power-up
  joint reset with the first write answered once (`make four-state-reset`).
- Equivalence: the final netlists of P7 and T27 are proved equal to their
  RTL with no X allowance (`make equiv`; tools/README.rst gives the jobs and
  the bad inputs tried).
- CI (`.ci/run`): both levels through detailed routing, ECO and GDS, the
  design groups with coverage and mutants, `signoff run --early` on both
  placed DEFs, the floorplan and scan check, equivalence of both levels'
  final netlists, the partition's routed slack, electrical, routing, macro
  and grid checks, the router reports of both levels, flat timing of both
  levels (fails on negative slack that signoff/pending does not list), the
  scan shift and four-state reset checks, the reset cases in both
  simulators, and the report scripts' cases, six jobs at a time in one make.
  `.ci/run` passed on a clean clone of 9b46185 (layouts P7 and T27) with an empty HOME in 1,666 s (28 minutes), beside the partition's release run.

Open:

- Mutant survivors at the top: four by the design's own bench in every release run since 1.0 (8, 10, 11 and 25; the bars pass), two (10 and 11) with the extra bench, which kills 8 and 25. An inverted bit of the
  reset hold counter's decrement gives the same four cycles of hold from
  every reset. A lost reset of partition 2's read pointer shows only from
  some random power-up states of the flattened netlist, and from none in the
  RTL (*Mutant survivors and their tests*).
- The port budgets count from the register nearest the mean clock arrival,
  and which register that is depends on what a session loads: the flow
  (both corners), sign-off (one corner, partition views) and flat timing
  (one corner, partition netlists) can each take another, and the credit
  for the shared clock path then differs by up to 58 ps on an export
  output. The top's ECO repairs setup without that credit, and flat timing
  keeps its own choice (a partition register in T27). Hold is still repaired
  against the flow's choice.
- The trunk plan's table of enable slacks at the trunk gates is T26's, since
  no report gives it per gate. Flat timing of T27 gives the least enable
  setup slack as +12.6 ps at SS, at bank pair 3's gate (53 ps in T26).
- In CI the routed top is judged by flat timing, the equivalence proof, the
  early groups and the router's reports, not by sign-off's timing groups,
  whose port audits take over three hours at the top.
- In T27 the repair on the global routes inserts 14,545 buffers on 13,776
  nets into or over the partitions. No limit asks for them. The layout
  tool's warning names them as its own crosstalk buffering, which it does on
  global-route estimates only (`make edge-repair-probe`, `make
  edge-repair-steps`, tools/README.rst). T27 meets every target with the
  buffers, which stay.
- The partition's slow timing view (P7) states a minimum `clk_trc` period of
  832.997 ps, 0.003 ps under the clock, where the timer's own report gives
  814.64 ps (`make view-period`). A timer that reads the view at 833 ps
  therefore sees 0.003 ps of margin where the paths have 18.4 ps. This is a
  property of the view writer, stated in the integration notes.
- Flat hold at FF is +4.8 ps in both modes (T27), under the 5 ps that the
  top's own repair aims at.
- The design's twelve bench runs take about 62 s together, over the
  40 s that sign-off advises for its gate-level runs and mutants, since
  `test=resets` grew to about 28 s with the seed tests.
- The sign-off fault of a losing spill that wraps past 255 is caught in
  Verilator by the older directed checks (`test=review`, `test=collisions`).
  The two-phase check of `test=export` rejects it only in the four-state
  simulator. `make bench-review-faults` (in CI) runs that four-state case,
  which sign-off does not.
- The review cases A1 and S3 run outside the design's twelve bench runs,
  in `make bench-review-cases` and in each level's extra bench of sign-off,
  which counts for coverage and mutants except at a release. A1's window
  was reached at 8 read side edges in 6 of the 12 slow sweeps of the
  Verilator build; sign-off's extra bench builds without the count.
- `make bench-reset-cases` lists two misses. From two-state random starts 3
  and 6 of `test=power_joint`, the simulator applies an asynchronous clear
  only at its falling edge, so the slave's ready and valid flops keep their
  random 1 until the first `clk_cfg` edge after the restart. In silicon the
  low level clears them at once, and the four-state runs pass from every
  order of release.
- The reset tests leave some cases out: an `EXPORT` or `PERF_SNAP` write
  whose handshake falls in a `clk_prof` reset, `rst_cfg_n` while a snapshot
  is being sent, and a write response and read data waiting together in a
  joint reset. The AXI4-Lite monitor allows the ready and valid outputs to
  stay high up to the fifth `clk_prof` edge of `rst_cfg_n`.
- The 22 flops that clear asynchronously on `rst_cfg_n` have no scan cell
  and are in no chain, so scan does not test them.
- `STATUS[K]` can read 1 while partition K's enable is up and the partition
  has not seen it yet, as *Quiraing-HPP interface* states under the
  register map. Software that clears an enable and polls `STATUS` at once
  can take the partition for drained before it has taken its last lanes.

## Building

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off groups lock, design, bench, coverage and mutants at both levels; both levels through detailed routing, ECO, fill, GDS and final views; `signoff run --early` on both placed DEFs; the floorplan and scan target check; equivalence of both levels' final netlists; the partition's routed groups of sign-off (slack, electrical, routing, macros, grid); the router reports of both levels; flat timing; the scan shift and four-state reset checks with their bad cases; the review cases A1 and S3 with their fault patches; the configuration reset cases in both simulators |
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
| `make bench-reset-cases`, `make bench-reset-cases-4state` | the configuration reset tests, the seed copy tests across short enables and trace resets, and power-up through a joint reset from eight starts, in Verilator (passes only when exactly the runs listed in tests/cases/reset_misses.txt fail) and in the four-state simulator |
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
