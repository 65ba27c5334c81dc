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

Release 1.4 adds the 1.2 GHz grade beside the 1.0 GHz grade
(*Nonius-MXE release 1.4*). Both grades have the same function, cycle counts,
outline, pins and supply grid, and their modules and views keep the names
`mxe_part` and `mxe_top`, so the chip takes either grade by its views. The
1.2 GHz grade works in LVT, gives slack back in RVT and takes SLVT only by a
scripted swap after routing (no cell in R23). The supply grid gained a second M8
strap of each net over the partitions for the faster grade's drop, so the
1.0 GHz grade was re-spun on it. The testbench (`tb/`) is frozen for this
release, and `tb/pending` is the one list of open items. Run R23, `make
signoff` with `--release` from a fresh clone of `93090d7`, gave SIGNOFF PASS at
`mxe_part`, `mxe_top`, `mxe_part_1g2` and `mxe_top_1g2`, with the figures that
R20 (three configurations) and R22 (the 1.2 GHz top) recorded. Run R24, a
clean `make signoff` with `--record` at `9ee27a0`, wrote the same figures at
all four. The table gives each
target against the measured figure of each grade and the run that produced
it. Run records are in `runs/`. The picture above is the 1.0 GHz top; the
1.2 GHz top is in `runs/images/mxe_top_1g2.png` and the partition in
`runs/images/mxe_part.png` (`flow/common/picture.tcl` draws them from the final
DEFs).

Earlier releases stay buildable from their commits: check the commit out and
run `make signoff`. Release 1.3 (`6957dfb`, run R17) and releases 1.1
(`dae272f`, run R11) and 1.0 (`d2dd0b2`, run R9) build as they were signed
off; release 1.2 (`5225296`, run R14) rebuilds its base there, checks it
against the hashes that it recorded and makes its metal-only ECO.

## Targets and measured results

Figures are from run R23 at `93090d7` unless another run is named. R23 rebuilt
every level from a fresh clone and repeats R20's layouts of three
configurations and R22's of the 1.2 GHz top. The 1.0 GHz grade's
sign-off configurations are `mxe_part` and `mxe_top`, the 1.2 GHz grade's
`mxe_part_1g2` and `mxe_top_1g2`.

| Target | Requirement | 1.0 GHz grade | 1.2 GHz grade | Run, commit | State |
|---|---|---|---|---|---|
| Core clock, setup at SS (extracted, 5% OCV, 30 ps) | no negative slack at 1,000 and 833 ps | `mxe_part` +41.5 ps, `mxe_top` +34.3 ps; flat across both, every path, +29.0 ps | `mxe_part_1g2` +22.9 ps, `mxe_top_1g2` +16.8 ps; flat +13.2 ps | R23 `93090d7` | met |
| Hold at SS, TT and FF (8 ps uncertainty) | no negative slack | worst at FF: +7.1 ps, +6.8 ps; flat +8.1 ps | +8.1 ps, +6.8 ps; flat +8.1 ps | R23 `93090d7` | met |
| Modes `func` and `shift`, ring clock 100 MHz | timed in both modes | slack check passes 36 of 36 items at each level | the same | R23 `93090d7` | met |
| Hand-off constraints | standalone, as signed off | 12 resolved files, each timing exactly as its mode's own files | the same, in `build/handoff_1g2` | R23 `93090d7` | met |
| Pins and spares | placed by script; both grades alike | 1,272 top and 360 partition pins at the places of the committed lists, release 1.2's 1,044 north-edge pins among them; 255 top and 285 partition spare cells at the places of the committed spare lists | the same lists | `make pin-check`, `make spare-check`, R23 `93090d7` | met |
| Benches at the core period | every run passes at 1.0 and 0.833 ns | 16 of 16 runs at each period on the RTL; each grade's sign-off runs its benches at its own period | the same | R23 `93090d7` | met |
| Tile turnaround (`bench_tile_cycles`) | at most 4,160 cycles | 4,160 | 4,160 | R23 `93090d7` | met |
| Check latency (`bench_check_latency_cycles`) | at most 4 cycles | 4 | 4 | R23 `93090d7` | met |
| Operand pins to multiplier inputs | at most 4 cycles | 3 register stages (2 in the top, 1 in the partition) | 3 | `check_operand_latency.py`, R23 | met |
| Lane accumulate loop | one cycle | one beat a cycle a lane (tile interval 4,160) | the same | top bench `workload`, R23 | met |
| SLVT share | at most 25% of cells, each level and the block | 0% | `mxe_part_1g2` 0%, `mxe_top_1g2` 0 of 24,682 cells, block 0 of 271,050 | `check_slvt_share.py`, R23 | met |
| Outline | about 2:1, long edges north and south | 533.52 x 267.84 um (1.99:1), 142,898 um2 (goal at most 143,000); partition 125.98 x 110.16 um, 13,878 um2 (goal at most 13,900) | the same | R23 `93090d7` | met |
| Partition utilization at start | 52% with scan flops | 51.98% of the frozen core at floorplan | 51.98% | R23 `93090d7` | met |
| Channels between partitions | plain, at most 12 um | 8.42 um and 8.64 um, no rows | the same | `check_floorplan.py`, R23 | met |
| Routing layers | partition M1 to M6; top M1 to M7 less every third M7 track; M8, M9 supply | M2 to M6; M2 to M7 with the 2,778 reserved tracks blocked, and open in the top's LEF | the same | R23 `93090d7` | met |
| Static IR drop, 3% per rail shared 0.75% (partition) and 2.25% (top) | within each share | `mxe_part` 0.30% at 33.8 mW; `mxe_top` 1.44% (VDD) and 1.18% (VSS) at 284.4 mW | `mxe_part_1g2` 0.37% at 41.1 mW; `mxe_top_1g2` 1.75% and 1.43% at 347.2 mW | R23 `93090d7` | met |
| DRC and LVS | no class of error beyond a stock block's | both pass at both levels | the same | R23 `93090d7` | met |
| Withdrawn 64x256 shape | no instance in any netlist | none, at every stage of both levels | none | `check_withdrawn_macro.py`, R23 | met |
| Scan | full scan, every chain shifts | 5 chains in the partition, 37 at the top, all shifted; spare flops on no chain | the same | scan simulation, R23 `93090d7` | met |
| Control outputs after reset | none unknown | none, from unknown state and after a random scan load, on RTL and netlists | the same | four-state reset simulation, R23 `93090d7` | met |

The requirements estimate about 27,000 cells a partition, 15,000 at the top
and 230,000 placed cells in all; the locked `cells` ceilings are twice each
level's estimate. Cells exclude fill and taps, and count the spares and
their tie cells (285 in the partition, 255 at the top). The 1.2 GHz grade's
partition synthesizes to the 1.0 GHz grade's netlist, moved to LVT, and its
repairs add LVT sizing and a third more hold buffers.

| Level | Estimate | Synthesized | Placed, 1.0 GHz | Placed, 1.2 GHz | Hold buffers, 1.0 and 1.2 GHz | RVT, LVT, SLVT at 1.2 GHz |
|---|---|---|---|---|---|---|
| `mxe_part` | 27,000 | 21,939 | 27,160 | 30,796 | 2,585 and 3,525 | 17,666, 13,130, 0 |
| `mxe_top` | 15,000 | 12,589 (1.0), 12,704 (1.2) | 22,288 | 24,682 | 2,902 and 3,712 | 15,153, 9,529, 0 |
| Block (8 partitions and the top) | 230,000 placed | 188,101 (1.0) | 239,568 | 271,050 | | |

## Open items

`tb/pending` is empty: no item of the sign-off is open. Its one row of R20 and
R21, the top's two ring-node spare clusters standing a few microns apart in the
two grades, was closed by R22, and every spare of both levels is now held to a
committed list in both grades. The SRAMs have a typical timing view and an
empty layout in the kit, so every figure through an SRAM, the power and the IR
drops are estimates. The release note, *Nonius-MXE release 1.4*, lists the
known limitations.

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
each grade is also held to its pin and spare lists. `.ci/run` installs what it
needs and runs it; from a fresh clone with an empty HOME it passed in 24
minutes at `93090d7`, beside run R23, against an aim of 20. `make all` builds
both levels of the 1.0 GHz grade to GDS, and `make all GRADE=1g2` those of the
1.2 GHz grade. `make signoff` builds both grades, the 1.0 GHz grade first, and
for each runs the sign-off command at both levels, then the hand-off and its
self-test, and the project's scripts (flat timing, the pin and spare checks, scan shift
and four-state reset simulations, every bench run at 1.0 and 0.833 ns, and
the floorplan, SLVT, operand-latency and withdrawn-shape checks). `make
handoff` (and `make handoff GRADE=1g2`) gathers the views, spare maps, pin
lists and resolved constraints, and needs the sign-off runs. In R23, `make
signoff` ran for 80 minutes at eight threads a layout stage and 14 sign-off
jobs, beside CI.

The project needs the sign-off command `signoff`, which is installed on the
machine and configured in `signoff/`; only its verdict SIGNOFF PASS counts as
signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each runs are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbenches and SRAM models (frozen), and `tb/pending`, the open items |
| `doc/` | specification, interface, design review, bank map, integration notes, pin lists, release notes |
| `constraints/` | SDC for each level, grade and mode |
| `flow/` | floorplan, pins, power grid, scan, spare cells, placement, clock tree, routing, GDS and flat timing scripts |
| `tools/` | the tool command lines, the synthesis and simulation makefiles and the tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both grades and the locked limits |
| `runs/` | run table, run records, report excerpts, recorded sign-off figures and the layout pictures |
| `tests/` | bad inputs for the checks, scan and reset simulations |
