# Quiraing-HPP

Quiraing-HPP counts the hot paths of the eight cores of one cluster. Each core
retires up to four branches per trace cycle into its own trace partition
(`hpp_part`), which rebuilds path signatures, hashes them and merges repeats in
a combining cache. Evictions cross into the profiler clock and are added into a
count table of eight SRAM banks in the top (`hpp_top`), and a 16-entry top-k
tracker exports the hottest paths. The block is built for ASAP7 at 1.2 GHz
(833 ps) from one hardened partition placed eight times and the top.

![hpp_top placed](runs/hpp_top_placed.png)

The specification is in doc/ (start with *Quiraing-HPP specification* and
*Quiraing-HPP interface*). The design is not signed off: see Status.

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

## Building

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | sign-off groups lock, design and bench at both levels, synthesis and placement of both levels, the partition's clock tree, routing and GDS, `signoff run --early` on both placed DEFs, the floorplan and scan target check, and equivalence of the placed netlists |
| `make place-part views-part place-top` | the flow through placement |
| `make cts-part route-part gds-part views-final-part` | the partition to GDS and its final views |
| `make cts-top route-top gds-top` | the top's trunk, trees and routing |
| `make handoff` | lists the hand-off views of each level, and fails on a missing one |
| `make bench-verilator`, `make bench-poppy` | the testbench in either simulator |
| `make model` | the two Murphi models (outside CI; needs the `rumur` package) |
| `make eqcheck` | equivalence of each level's last netlist with the RTL |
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
