# Quiraing-HPP

Quiraing-HPP counts the hot paths of the eight cores of one cluster. Each core
retires up to four branches per trace cycle into its own trace partition
(`hpp_part`), which rebuilds path signatures, hashes them and merges repeats in
a combining cache. Evictions cross into the profiler clock and are added into a
count table of eight SRAM banks in the top (`hpp_top`), and a 16-entry top-k
tracker exports the hottest paths. The block is built for ASAP7 at 1.2 GHz
(833 ps) from one hardened partition placed eight times and the top.

![hpp_top routed (run T26): four partitions on each long edge, the spine with four bank columns](runs/hpp_top_routed.png)

The specification is in doc/ (start with *Quiraing-HPP specification* and
*Quiraing-HPP interface*). See Status for what is signed off.

## Targets and results

The figures come from the layouts of runs P6 (partition) and T26 (top), which
the flow as committed at 328f83a builds, from the release runs of sign-off
at 8f362b1 (partition) and 21c3aa5 (top), section Release 1.2, and from the
checks named, run on T26 in the working build at ce2221c (the RTL and flow of
the release). RTL freeze is at commit 1427074. Three RTL changes followed it:
at 97db62b the ingress buffer's read became defined at every pointer value
(design review A11), at 6da3466 the reset mend of the configuration domain
(section Release 1.1), and at ce2221c the handshake that keeps the
partitions' seed copy still while a partition can take lanes (section
Release 1.2).
*Runs* (runs/README.rst) lists every run and runs/records/ gives the reasons.

| target | limit | measured | run |
|---|---|---|---|
| clock, partition | 833 ps at SS, 5% OCV, 25 ps setup uncertainty | setup +10.2 ps, hold +11.5 ps (sign-off, every mode and corner) | P6, partition release run |
| clock, top | as above | sign-off with the partition views: setup +5.9 ps, hold +7.0 ps, recovery +752.9 ps, removal +62.6 ps, every mode and corner; flat across both levels: setup +6.6 ps at SS, hold +1.8 ps at FF; flow extraction: setup +11.6 ps, hold +7.5 ps | T26, top release run, `make flat-timing`, ECO log |
| shift mode | 5 ns | flat: setup +1535.0 ps at SS, hold +1.8 ps at FF | T26, `make flat-timing` |
| bank updates per 1000 cycles | 1000 | 1001 | bench run `test=workload` in both release runs |
| branches per 1000 trace cycles | 4000 | 4000 | bench run `test=workload` in both release runs |
| cells per partition | about 35,000 placed (estimate), 70,000 planned in the limits | 32,053 synthesized, 42,707 routed with taps | P6, `make unit-cells` |
| top's own cells | 30,000 (first estimate), 60,000 planned in the limits (sign-off bar 1.5 times) | 86,362 synthesized (sign-off size check passes), 135,923 routed with taps (*Quiraing-HPP specification*, section Cells and area by unit) | T26, `make unit-cells` |
| partition utilization | 66% of the routed cells | 65.8% routed (5,679.7 of 8,626.7 um2), 63.5% placed | P6, `make check-floorplan` |
| outlines | partition die at most 9,220 um2, top die at most 136,000 um2 | partition 95.04 x 95.04 um (9,032.6 um2), die 446.04 x 300.24 um (133,918.1 um2), channels 10.80 um | P6, T26, sign-off goals in both release runs |
| routing layers | partition M6, top M7 | M6, M7 | flow settings |
| `clk_prof` insertion and skew | 650 ps, 120 ps, 60 ps in a region | 544 to 592 ps at SS, 47 ps over the block, at most 35 ps in a region (FF: 335 to 368 ps, 33 ps) | T26, `make clock-report` |
| `clk_cfg` insertion and skew | 450 ps, 60 ps | 383 to 392 ps, 9 ps at SS | T26, `make clock-report` |
| `clk_trcK` insertion and skew | 380 ps, 60 ps | 226 to 254 ps, at most 24 ps at SS | T26, `make clock-report` |
| `clk_prof` flops behind trunk gates | at least 85% | 94.7% (17,281 of 18,244) | T26, `make clock-report` |
| SLVT share | at most 25% | 0% at both levels | T26, `make clock-report` |
| static IR drop | 3% per rail over both levels (1% partition, 2% top) | sum 1.35% (VDD), 1.69% (VSS); partition 0.16%, 0.14%; top 1.20%, 1.54% | both release runs, `make ir-sum` (runs/signoff/ir_sum.txt) |
| router DRC | none | partition 0, top 0 | P6, T26, `make check-route-drc` |
| coverage | 90% of lines and branches | partition 100% of lines, 98.1% of branches; top 100%, 99.3%, each by the design's own bench | release runs at 8f362b1 and 21c3aa5 |
| mutants | 85% of 30, 70% of 20 in control, by the design's own bench at a release | partition 93.3%, 90.0%; top 86.7%, 100%, with 4 survivors by its own bench (8, 10, 11 and 25, listed in runs/signoff/hpp_top.txt, section 1) | release runs at 8f362b1 and 21c3aa5 |
| equivalence | proof | the final netlists of P6 and of T26 proved against their RTL with no X allowance (partition exit 0 in 60 s in the CI run at ea90432, top exit 0 in 20 s at ce2221c) | `make equiv` |

## Release 1.2

Release 1.2 is commit 21c3aa5. It mends a defect of release 1.1 (a979997):
the partitions' copy of `HASH_SEED` could change while a short enable pulse
was still in a partition's enable synchronizer, or while the partition
already hashed, so that the window counted under the later seed, whole or in
part. Two back-to-back writes make such a pulse, and core clocks from 1.3 ns
up showed it. The mend is in the top's RTL alone (commit ce2221c, and
runs/records/seed_handshake.rst): each partition enable and the partition's
`st_drained` form a handshake, an enable that `rst_cfg_n` cuts before its
partition has seen it is raised again after the reset, and the copy loads
only with no enable up or owed and every partition drained (*Quiraing-HPP
specification*, section Configuration and status). The partition's netlist
and layout are unchanged (P6), and the top was laid out again by the flow as
committed (T26). No ECO or metal-change script was written for the mend, and
none of the earlier ones became unneeded: the flow's own ECO stage is the
only one, and it stays in the build.

Both levels are signed off with the release bars in the release clone (its
build folder that of release 1.1), pulled forward: the partition at
8f362b1 and the top at 21c3aa5. Between the two only runs/signoff.csv
changed, where the top's synthesized cells and cell area were re-recorded
from T26. The build stages compare their inputs' content, so the partition
ran again from synthesis (the comments of its constraints changed) and gave
P6 byte for byte, and the top gave T26, byte for byte that of the working
build.

| level | run | verdict | checks | run time | excerpt |
|---|---|---|---|---|---|
| `hpp_part` | 8f362b1 | SIGNOFF PASS | 29 passed, 5 not applicable | 38 minutes, at 8 cores | runs/signoff/hpp_part.txt, section 1 |
| `hpp_top` | 21c3aa5, patience 5 | SIGNOFF PASS | 30 passed, 4 not applicable | 3 hours 30 minutes, at 12 cores | runs/signoff/hpp_top.txt, section 1 |

The top's run finished its port audits (clocks, sdc, constrained and
exceptions) 3 hours 20 minutes in, within the time-out of 300 minutes
(patience 5), and the record check found all 20 figures within 2% of
runs/signoff.csv: setup +5.9 ps (`exp_ready` into the export's beat
register at SS), hold +7.0 ps (a retire input at FF), 160.96 mW. A first
start of the run at 7 cores, beside the partition's run and then beside a
CI run, was stopped by the kernel for want of memory 27 minutes in and gave
no verdict; the run above was started again with nothing else beside it
(its output follows the run's in runs/signoff/hpp_top.txt, section 1).

The tests of the defect, `test=seed_pulse_reset` and `test=seed_pulse_write`
(*Quiraing-HPP specification*, section Verification), sweep core K from
0.833 to 16 ns. They fail on the RTL of 96c6f42 in both simulators and pass
on the mended RTL. They run at the end of the design's run `test=resets`, so
sign-off's bench, gate-level runs and mutants run them too, and in `make
bench-reset-cases` and its four-state twin.

The project's own checks (`make equiv-top flat-timing scan-flush
four-state-reset check-route-drc clock-report unit-cells`) passed on T26 in
the working build at ce2221c, whose final DEF and GDS are byte for byte
those of the release clone, and `make bench-review-faults` passed on the
same RTL. `make ir-sum` on the two release runs gives 1.35% on VDD and 1.69% on VSS of the 3% per
rail (runs/signoff/ir_sum.txt).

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

## Release 1.1

Release 1.1 is commit a979997. It mends three defects of release 1.0
(33143d0) that showed when the configuration domain was reset: `rst_cfg_n`
alone started a snapshot and a counter copy that nobody had requested; in a
joint reset with `rst_prof_n`, which stops `clk_cfg`, the AXI4-Lite slave
held `axil_bvalid` and `axil_rvalid` and acted after the restart on stale
state; and `rst_cfg_n` alone changed the partitions' hash seed while they
were still taking lanes. The mend is in the top's RTL alone (commit 6da3466,
and runs/records/reset_mend.rst): the request toggles take the `clk_prof`
reset, the `clk_cfg` reset synchronizer and the 20 slave flops that the
ports and the trace clocks see clear asynchronously on `rst_cfg_n`, and the
partitions hash with a copy of `HASH_SEED` that is loaded only while every
partition is disabled and drained. The partition's netlist and layout are
unchanged (P6), and the top was laid out again (T25).

Both levels are signed off with the release bars in a clone whose build
folder was empty when it was made at e24554d, and which was then pulled
forward: the partition at cbb2d0a and the top at a979997, in the order that
`make signoff` uses. The build stages compare their inputs' content, so
after e24554d only the stages from the ECO on ran again (`flow/eco.tcl`
changed for the top), and the layouts are P6 and T25, byte for byte those
of the working build. Between cbb2d0a and a979997 only the CI make targets,
the reset cases' list of misses and documents changed.

| level | run | verdict | checks | run time | excerpt |
|---|---|---|---|---|---|
| `hpp_part` | cbb2d0a | SIGNOFF PASS | 29 passed, 5 not applicable | 48 minutes, at 8 cores beside a CI run | runs/signoff/hpp_part.txt, section 2 |
| `hpp_top` | a979997, patience 5 | SIGNOFF PASS | 30 passed, 4 not applicable | 4 hours 49 minutes, at 12 cores | runs/signoff/hpp_top.txt, section 2 |

The top's two port audits ran side by side, shift in 187 minutes and func
in 225, within the time-out of 300 minutes (patience 5), and the record
check found all 20 figures within 2% of runs/signoff.csv.

The release bars let nothing stand open: signoff/pending is empty, the
record check compares every figure with runs/signoff.csv, and coverage and
mutants count the design's own bench alone. The new tests of the three
defects run inside the design's runs `test=axil`, `test=export` and
`test=resets`, since the configuration takes at most twelve runs, and so
sign-off's bench, gate-level runs and mutants run them too. The power-up
case runs outside them, in `make bench-reset-cases` (two-state, eight
random starts) and its four-state twin, and in the four-state reset check
(`make four-state-reset`).

The project's own checks (`make scan-flush scan-flush-broken flat-timing
clock-report clock-report-tight check-floorplan check-route-drc unit-cells
equiv-top`) passed on T25 in the working build at a979997, whose final DEF
and GDS are byte for byte those of the release clone. `make
four-state-reset four-state-reset-broken` and `make bench-reset-cases
bench-reset-cases-4state` passed on the same RTL, the two-state target with
its two listed misses, and the local CI run covered them again. `make
ir-sum` on the two release runs gives 1.36% on VDD and 1.69% on VSS of the 3% per rail (runs/signoff/ir_sum.txt).

## Status

RTL freeze is declared at commit 1427074. Its last change held the tracker's
clock gate open for one cycle after each write or halving, because a full
tracker lost every second candidate (found by the bench's every-entry drain
test). Three changes followed. At 97db62b the ingress buffer reads its last
entry at pointer values 5 to 7, which the RTL had left undefined, and an
assertion checks after reset that both pointers stay below five
(*Quiraing-HPP design review*, A11). At 6da3466 the configuration domain's
reset was mended (section Release 1.1). At ce2221c the partition enables
and `st_drained` became a handshake that keeps the seed copy still while
any partition can take lanes (section Release 1.2).

Closed:

- Release 1.2 at 21c3aa5: SIGNOFF PASS with the release bars at both
  levels (`hpp_part` 29 passed and 5 not applicable at 8f362b1, `hpp_top`
  30 passed and 4 not applicable in 3 hours 30 minutes), on P6 and T26
  built in the release clone (section Release 1.2, runs/signoff/hpp_part.txt
  and runs/signoff/hpp_top.txt, section 1 each).
- The seed copy defect of release 1.1, with tests that fail on the RTL of
  96c6f42 and pass on the mended RTL: `test=seed_pulse_reset` and
  `test=seed_pulse_write`, core K's clock swept from 0.833 to 16 ns, every
  enable window checked for its key from an export.
- Release 1.1 at a979997: SIGNOFF PASS with the release bars at both
  levels (`hpp_part` 29 passed and 5 not applicable at cbb2d0a, `hpp_top`
  30 passed and 4 not applicable in 4 hours 49 minutes), on
  layouts built in a clone from an empty build folder (section Release 1.1, runs/signoff/hpp_part.txt and
  runs/signoff/hpp_top.txt, section 2 each). Release 1.0 (33143d0) passed
  at both levels on P6 and T23, and its runs are in section 3 of each file.
- The three reset defects of release 1.0, each with tests that fail on the
  RTL of 33143d0 and pass on the mended RTL: `rst_cfg_n` alone after an
  `EXPORT` or a `PERF_SNAP` write, joint resets with a response waiting in
  every order of release with a write offered in the first cycle, `rst_cfg_n`
  alone with lanes in every cycle under a nonzero seed, and power-up through
  a joint reset in both simulators (*Quiraing-HPP specification*, section
  Verification).
- Hand-off: *Quiraing-HPP integration* (outline, instances, pins, power and
  IR budget, clocks with the insertion at each pin and in the views, the
  divider and `cfg_phase`, resets, test, hand-off views, estimates and known
  weaknesses) and *Port budgets* (every port group of both levels with its
  budget and its worst slack at SS and FF), both from P6 and T26. `make
  handoff` built every view of both levels from a clean checkout with an
  empty build folder (runs/handoff.txt).
- Cells and area by unit at both levels, with the top's own logic set
  against its 30,000-cell estimate (*Quiraing-HPP specification*, section
  Cells and area by unit, from `make unit-cells` on P6 and T26), and the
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
  target is met at SS and FF (`make clock-report`, T26).
- Scan: 2 chains in the partition and 32 at the top, each in one clock
  domain. The shift simulation passes every chain at both levels and fails
  on each broken case (`make scan-flush`, P6 and T26).
- Four-state reset check: no control output unknown in 4000 cycles after
  reset, and the AXI4-Lite ready and valid outputs 0 through a power-up
  joint reset with the first write answered once (`make four-state-reset`).
- Equivalence: both levels' final netlists of P6 and T26 are proved equal to
  their RTL with no X allowance (`make equiv`; tools/README.rst gives the
  jobs and the bad inputs tried).
- Own checks on P6 and T26 at ce2221c, each with its bad case: scan shift,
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
  scan shift and four-state reset checks, the reset cases in both
  simulators, and the report scripts' cases. One
  make runs these jobs, six at a time, each as soon as the files it reads
  exist. `.ci/run` passed on a clean clone of 2bfa7cf (layouts P6 and T26)
  with an empty HOME in 1,114 s (19 minutes), beside the top's release run,
  which the kernel then stopped for want of memory (section Release 1.2). It
  passed on a clean clone of ea90432 in 1,671 s beside the partition's
  release run of 1.1, and on a clean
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

- Mutant survivors at the top: four by the design's own bench in the
  release runs of 1.0 and 1.1 (8, 10, 11 and 25; the bars pass), two (10
  and 11) with the extra bench, which kills 8 and 25. An
  inverted bit of the reset hold counter's decrement gives the same four
  cycles of hold from every reset. A lost reset of partition 2's read
  pointer shows only from some random power-up states of the flattened
  netlist, where the queue deadlocks, and from none in the RTL, so no seed
  catches it in both (*Mutant survivors and their tests*).
- In CI the routed top is judged by flat timing, the equivalence proof, the
  early groups and the router's reports, not by sign-off's timing groups,
  whose port audits ended 3 hours 20 minutes into the top's release run on
  T26.
- In T26 the repair on the global routes inserts 14,114 buffers on 13,478
  nets into or over the partitions. No limit asks for them. The layout
  tool's warning names them as its own crosstalk buffering, which it does on
  global-route estimates only (`make edge-repair-probe`, `make
  edge-repair-steps`, tools/README.rst). T26 meets every target with the
  buffers, which stay.
- The partition's slow timing view (P6) states a minimum `clk_trc` period of
  832.997 ps, 0.003 ps under the clock. `make view-period` traced it: the
  view writer states the clock's own period less 4 ppm whenever the paths
  meet it (999.996 ps with the clock at 1,000 ps), and 826.461 ps, the
  paths' own limit, with the clock at 700 ps. The timer's own report gives
  826.45 ps at every period. A timer that reads the view at 833 ps therefore
  sees 0.003 ps of margin where the paths have 6.5 ps. This is a property
  of the view writer, stated in the integration notes, and not a design
  fault.
- Flat hold at FF is +1.8 ps in both modes (T26, +3.2 ps in T25), met but
  thin.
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
- `make bench-reset-cases` lists two misses. From two-state random starts 3
  and 6 of `test=power_joint`, the `clk_cfg` reset synchronizer's output
  starts low, and the simulator applies an asynchronous clear only at its
  falling edge, so the slave's ready and valid flops keep their random 1
  until the first `clk_cfg` edge after the restart. The first write then
  completes its handshake there with no response (start 3), or `arready`
  and `rvalid` stay high through the reset (start 6). In silicon the low
  level clears them at once, and the four-state runs pass from every order
  of release. Clearing those flops from the raw `rst_cfg_n` as well would
  let two-state simulation show it, but the raw reset would then reach more
  than its synchronizer, against sign-off's rule for resets.
- The reset tests leave some cases out: an `EXPORT` or `PERF_SNAP` write
  whose handshake falls in a `clk_prof` reset, `rst_cfg_n` while a snapshot
  is being sent, and a write response and read data waiting together in a
  joint reset. The AXI4-Lite monitor allows the ready and valid outputs to
  stay high up to the fifth `clk_prof` edge of `rst_cfg_n`, so it would not
  notice a return to a synchronous clear while `clk_cfg` runs.
- The 22 flops that clear asynchronously on `rst_cfg_n` (the `clk_cfg`
  reset synchronizer, the slave's four ready and valid flops, the eight
  enables and the eight drop acknowledges) have no scan cell and are in no
  chain, so scan does not test them.
- The enable handshake takes any low `STATUS[K]` as partition K's sign
  that it has seen its enable. The queue flush of `rst_prof_n` or
  `rst_trcK_n` also holds `st_drained` low. If such a flush starts after an
  enable rose and before the partition has seen it, and the enable is
  cleared meanwhile, the slave takes the flush for the partition's answer.
  A partition on a slow trace clock whose flush ends just as the enable's
  last cycle passes its synchronizer can then take lanes while it shows
  drained, and a `HASH_SEED` written meanwhile can reach the partitions
  before those lanes are hashed. This is found by reasoning and is not
  tested.
- `STATUS[K]` can read 1 while partition K's enable is up and the partition
  has not seen it yet, as *Quiraing-HPP interface* states under the
  register map. Software that clears an enable and polls `STATUS` at once
  can therefore take the partition for drained before it has taken its
  last lanes. The seed tests wait six trace cycles and eight `clk_prof`
  cycles before they poll.
- `make handoff` has not been run again on T26. *Port budgets* quotes
  `make port-slack` on the release runs of 1.2.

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
| `make bench-reset-cases`, `make bench-reset-cases-4state` | the configuration reset tests and power-up through a joint reset from eight starts, in Verilator (passes only when exactly the runs listed in tests/cases/reset_misses.txt fail) and in the four-state simulator |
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
