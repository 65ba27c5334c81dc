# Nonius-MXE

Nonius-MXE is a checksum-protected INT8 GEMM engine for ASAP7, built from one
RTL in two speed grades, 1.0 GHz and 1.2 GHz. The top (`mxe_top`) takes the
operand matrices A and B on a 1,040-bit valid/ready stream, forms A's
checksum row and each partition's B checksum column, and broadcasts the
operands to eight identical hardened partitions (`mxe_part`). Each partition
runs eight data lanes and one checksum lane into double-buffered 128x8 tiles
held in eight 128x64 SRAMs and one shared 256x32 (72 SRAMs in all), then
checks each finished tile row by row, corrects a single faulty element in
place and reports any other pattern as uncorrectable. Corrected tiles leave
on a 128-bit result stream. A register ring on its own 100 MHz clock carries
the configuration, the error log and fault injection. The kit is ASAP7
without the withdrawn 64x256 SRAM shape.

![The routed top: eight partitions in two rows of four, the operand strip along the north edge and the drain strip along the south edge](runs/images/mxe_top.png)

Release 1.5 removed hold buffers at their causes in both grades
(*Nonius-MXE release 1.5*): the SRAMs are clocked ahead of the registers that
launch into them, the partition's operand and drain-request inputs have
minimum delays derived for each grade, the scan chains are ordered by the
clock tree, and the top's S1 registers are reached one buffer ahead of the
mean below their clock gates. Release 1.5.1 aligned S1's column gates on
global routes and repaired the hold of the top's own paths on routed wires.
Release 1.5.2 (*Nonius-MXE release 1.5.2*) mends the top's configuration and
status crossings, which took a request held across the destination's reset,
and lays the top out again in both grades, with the partitions balanced no
later than the top's registers, S1's gates aligned to 5 ps at 1.0 GHz and
made LVT at 1.2 GHz, and a hold ECO on the routed top, timed on the sign-off
command's extraction. The partitions' RTL, synthesized netlists, layouts and
views are release 1.5's, byte for byte, and the outline, pins, spares and
grid release 1.4's.
Both grades keep the same function, cycle counts and view names `mxe_part`
and `mxe_top`, so the chip takes either grade by its views.

In `tb/`, the partition bench (`tb/mxe_part_tb.sv`) and the SRAM and clock
gate models (`tb/models/`) are frozen, and `tb/pending` is the one list of
open items. The top bench (`tb/mxe_top_tb.sv`) and the reference model
(`tb/mxe_model_pkg.sv`) are the project's own.

Run R38, `make signoff` with `--record` in a fresh clone of `e62627b`, gave
SIGNOFF PASS at `mxe_part`, `mxe_top`, `mxe_part_1g2` and `mxe_top_1g2`, and
every project script of both grades passed. The release bars (`--release` from a fresh clone
of the release commit) have not been run for release 1.5.2. The table gives
each target against the measured figure of each grade and the run that
produced it. Run records are in `runs/`. The picture above is the 1.0 GHz top;
the 1.2 GHz top is in `runs/images/mxe_top_1g2.png` and the partition in
`runs/images/mxe_part.png` (`flow/common/picture.tcl` draws them from the
final DEFs).

Earlier releases stay buildable from their commits: check the commit out and
run `make signoff`. Release 1.5.1 (`c030559`, run R31), release 1.5 (`63cd449`, run R27), release 1.4 (`93090d7`, run R23), release 1.3 (`6957dfb`,
run R17) and releases 1.1 (`dae272f`, run R11) and 1.0 (`d2dd0b2`, run R9)
build as they were signed off; release 1.2 (`5225296`, run R14) rebuilds its
base there, checks it against the hashes that it recorded and makes its
metal-only ECO.

## Targets and measured results

Figures are from run R38 at `e62627b` unless another run is named, with
release 1.4's (R23) in brackets where release 1.5 set a target against it.
The partitions are release 1.5's (R26) in both grades and the 1.0 GHz top is
R33's, byte for byte. The
1.0 GHz grade's sign-off configurations are `mxe_part` and `mxe_top`, the
1.2 GHz grade's `mxe_part_1g2` and `mxe_top_1g2`.

| Target | Requirement | 1.0 GHz grade | 1.2 GHz grade | Run, commit | State |
|---|---|---|---|---|---|
| Hold buffers, partition | at most half of release 1.4's: 1,292 and 1,762 | 718 (2,585) | 722 (3,525) | R38 | met |
| Hold buffers, top | at most half of release 1.4's: 1,451 and 1,856 | 1,356 (2,902) | 1,764 (3,712) | R38 | met |
| Core clock, setup at SS (extracted, 5% OCV, 30 ps) | no negative slack at 1,000 and 833 ps; floors +36.5, +29.3, flat +24.0 ps (1.0 GHz) and +17.9, +3.7, flat +5.5 ps (1.2 GHz) | `mxe_part` +46.0 ps (+41.5), `mxe_top` +45.8 ps (+34.3); flat across both, every path, +38.0 ps (+29.0) | `mxe_part_1g2` +23.2 ps (+22.9), `mxe_top_1g2` +17.9 ps (+16.8); flat +9.4 ps (+13.2) | R38 | met |
| Hold at SS, TT and FF (8 ps uncertainty) | no negative slack | worst at FF: +8.9 ps, +1.2 ps; flat +2.1 ps | +8.8 ps, +1.4 ps; flat +2.1 ps | R38 | met |
| Power at TT on the workload | no higher than release 1.4's | `mxe_part` 33.73 mW (33.75), `mxe_top` 284.34 mW (284.40) | `mxe_part_1g2` 41.15 mW (41.12), `mxe_top_1g2` 346.95 mW (347.22) | R38 | met at three levels; missed by 0.03 mW (0.08%) at `mxe_part_1g2` after four attempts (R25, R28, R29), in `tb/pending` |
| Modes `func` and `shift`, ring clock 100 MHz | timed in both modes | slack check passes 36 of 36 items at each level | the same | R38 | met |
| Hand-off constraints | standalone, as signed off | 12 resolved files, each timing as its mode's own files | the same, in `build/handoff_1g2` | R38 | met |
| Pins and spares | placed by script; both grades alike | 1,272 top and 360 partition pins at the places of the committed lists, release 1.2's 1,044 north-edge pins among them; 255 top and 285 partition spare cells at the places of the committed spare lists | the same lists | `make pin-check`, `make spare-check`, R38 | met |
| Benches at the core period | every run passes at 1.0 and 0.833 ns | 16 of 16 runs at each period on the RTL; each grade's sign-off runs its benches at its own period | the same | R38 | met |
| Tile turnaround (`bench_tile_cycles`) | at most 4,160 cycles | 4,160 | 4,160 | R38 | met |
| Check latency (`bench_check_latency_cycles`) | at most 4 cycles | 4 | 4 | R38 | met |
| Operand pins to multiplier inputs | at most 4 cycles | 3 register stages (2 in the top, 1 in the partition) | 3 | `check_operand_latency.py`, R38 | met |
| Lane accumulate loop | one cycle | one beat a cycle a lane (tile interval 4,160) | the same | top bench `workload`, R38 | met |
| SLVT share | at most 25% of cells, each level and the block | 0% | 0% at both levels and the block | `check_slvt_share.py`, R38 | met |
| Outline | about 2:1, long edges north and south | 533.52 x 267.84 um (1.99:1), 142,898 um2 (goal at most 143,000); partition 125.98 x 110.16 um, 13,878 um2 (goal at most 13,900) | the same | R38 | met |
| Partition utilization | 52% with scan flops at the start; placed within the plan's bound (56%, 58%) | 51.98% at floorplan, 54.73% placed | 51.98%, 57.08% placed | R38 | met |
| Channels between partitions | plain, at most 12 um | 8.42 um and 8.64 um, no rows | the same | `check_floorplan.py`, R38 | met |
| Routing layers | partition M1 to M6; top M1 to M7 less every third M7 track; M8, M9 supply | M2 to M6; M2 to M7 with the 2,778 reserved tracks blocked, and open in the top's LEF | the same | R38 | met |
| Static IR drop, 3% per rail shared 0.75% (partition) and 2.25% (top) | within each share | `mxe_part` 0.30% and 0.30%; `mxe_top` 1.44% (VDD) and 1.18% (VSS) | `mxe_part_1g2` 0.36% and 0.37%; `mxe_top_1g2` 1.75% and 1.43% | R38 | met |
| DRC and LVS | no class of error beyond a stock block's | both pass at both levels | the same | R38 | met |
| Withdrawn 64x256 shape | no instance in any netlist | none, at every stage of both levels | none | `check_withdrawn_macro.py`, R38 | met |
| Scan | full scan, every chain shifts | 5 chains in the partition, 37 at the top, all shifted in the order of the clock tree; spare flops on no chain | the same | scan simulation, R38 | met |
| Control outputs after reset | none unknown | none, from unknown state and after a random scan load, on RTL and netlists | the same | four-state reset simulation, R38 | met |

The requirements estimate about 27,000 cells a partition, 15,000 at the top
and 230,000 placed cells in all; the locked `cells` ceilings are twice each
level's estimate. Cells exclude fill and taps, and count the spares and
their tie cells (285 in the partition, 255 at the top). The 1.2 GHz grade's
partition synthesizes to the 1.0 GHz grade's netlist, moved to LVT, and its
repairs add LVT sizing. The hold buffers by cause, the clock tree figures and
the power by group of cells of both grades, before and after, are in the run
records of R26 (release 1.5), R30 (release 1.5.1), R33 and R38 (release 1.5.2).

| Level | Estimate | Synthesized | Placed, 1.0 GHz | Placed, 1.2 GHz | Hold buffers, 1.0 and 1.2 GHz | RVT, LVT, SLVT at 1.2 GHz |
|---|---|---|---|---|---|---|
| `mxe_part` | 27,000 | 21,939 | 25,239 (27,160) | 28,331 (30,796) | 718 and 722 (2,585 and 3,525) | 15,927, 12,404, 0 |
| `mxe_top` | 15,000 | 12,612 (1.0), 12,707 (1.2) | 21,677 (22,288) | 22,047 (24,682) | 1,356 and 1,764 (2,902 and 3,712) | 14,400, 7,647, 0 |
| Block (8 partitions and the top) | 230,000 placed | 188,124 (1.0) | 223,589 (239,568) | 248,695 (271,050) | 7,100 and 7,540 (23,582 and 31,912) | |

## Open items

`tb/pending` lists what release 1.5.2 did not reach. The 1.2 GHz partition's
power is 0.03 mW above release 1.4's; four attempts (run records R25, R28 and
R29) missed it or cost another target, the nearest being setup repair that
spent slack on power, which met it in the partition but moved the 1.2 GHz top,
synthesized against the new view, under its setup floor or to 2,953 hold
buffers. The top's synthesized netlists differ from release 1.4's, because the
top is synthesized against the partition's timing view, which the clock
schedule changed, and its crossings changed in the RTL. The least hold at FF
of both tops is on a path between the top's own registers (+1.2 and +1.4 ps
with the 8 ps of uncertainty counted), and the 1.2 GHz top's worst setup path
is the `op_valid` enable of S1's column 3 gate (+17.9 ps at SS), which its
450 ps input delay bounds. Release 1.5.2 has not been through the release bars
(`--release` from a fresh clone). The top bench's twelve runs took 57 s
(1.0 GHz) and 52 s (1.2 GHz) together in R38, over the 40 s that the sign-off command asks for so that its gate-level
and mutant runs stay short. In R30, before release 1.5.2's reset cases, they
stayed under it. The SRAMs have a typical timing view and an empty layout in the
kit, so every figure through an SRAM, the power and the IR drops are
estimates. The release notes, *Nonius-MXE release 1.5*, *1.5.1* and *1.5.2*,
list the known limitations.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels of the 1.0 GHz grade, the partition's flow through
global placement with its layout gate, the equivalence proof
of that placed netlist against the RTL, the early sign-off of both levels,
the project's own checks and the self-test of the bench's access schedule,
and then the 1.2 GHz grade's lock, design and bench checks at 833 ps, placed
partition, gate, equivalence proof and early sign-off. The placed partition of
each grade is also held to its pin and spare lists. The top's function
checks, whose mutants take about ten minutes, run beside the rest at seven
threads a side. `.ci/run` installs what it needs and runs it; from a fresh
clone of `bdf14e5` with an empty HOME it passed in 15.8 minutes (945 s)
beside the last part of R33, and from one of `3aa76ae` in 12.0 minutes (721 s)
beside a layout run of the 1.2 GHz top, against an aim of 20. At `9f83c07` it had passed
alone on the machine of R30 in 7.7 minutes. Beside a whole sign-off (R26) it
had taken 23.4 minutes, since the two share the machine's 15 cores. `make all` builds
both levels of the 1.0 GHz grade to GDS, and `make all GRADE=1g2` those of the
1.2 GHz grade. `make signoff` builds both grades, the 1.0 GHz grade first, and
for each runs the sign-off command at both levels, then the hand-off and its
self-test, and the project's scripts (flat timing against each grade's floor, the pin and spare checks, scan shift
and four-state reset simulations, every bench run at 1.0 and 0.833 ns, the
floorplan, SLVT, operand-latency and withdrawn-shape checks, and the
hold-buffer cause tables, clock tree reports and power by group of cells). `make
handoff` (and `make handoff GRADE=1g2`) gathers the views, spare maps, pin
lists and resolved constraints, and needs the sign-off runs. In R30, `make
signoff` ran for 85 minutes at eight threads a layout stage and 14 sign-off
jobs, alone on the machine; in R33, on another machine of the same kind, it
took 2 hours 42 minutes, partly beside other runs, and in R38, which found
most layout stages up to date, 2 hours 33 minutes.

The project needs the sign-off command `signoff`, which is installed on the
machine and configured in `signoff/`; only its verdict SIGNOFF PASS counts as
signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each runs are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and top bench, the frozen partition bench and SRAM and clock gate models, and `tb/pending`, the open items |
| `doc/` | specification, interface, design review, bank map, integration notes, pin lists, release notes |
| `constraints/` | SDC for each level, grade and mode |
| `flow/` | floorplan, pins, power grid, scan, spare cells, placement, clock tree, routing, GDS and flat timing scripts |
| `tools/` | the tool command lines, the synthesis and simulation makefiles and the tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both grades and the locked limits |
| `runs/` | run table, run records, report excerpts, recorded sign-off figures and the layout pictures |
| `tests/` | bad inputs for the checks, scan and reset simulations |
