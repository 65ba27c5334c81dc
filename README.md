# Nonius-MXE

Nonius-MXE is a checksum-protected INT8 GEMM engine for ASAP7 at 1.0 GHz. The
top (`mxe_top`) takes the operand matrices A and B on a 1,040-bit
valid/ready stream, forms A's checksum row and each partition's B checksum
column, and broadcasts the operands to eight identical hardened partitions
(`mxe_part`). Each partition runs eight data lanes and one checksum lane into
double-buffered 128x8 tiles held in eight 128x64 SRAMs and one shared 256x32
(72 SRAMs in all), then checks each finished tile row by row, corrects a
single faulty element in place and reports any other pattern as
uncorrectable. Corrected tiles leave on a 128-bit result stream. A register
ring on its own 100 MHz clock carries the configuration, the error log and
fault injection. The kit is ASAP7 without the withdrawn 64x256 SRAM shape.

![The routed top: eight partitions in two rows of four, the operand strip along the north edge and the drain strip along the south edge](runs/images/mxe_top.png)

Release 1.3 is a full-layer re-spin of the 1.0 GHz block with release 1.2's
function (*Nonius-MXE release 1.3*): LAST's rule of release 1.2 is in `rtl/`
and `tb/`, the benches hold at any core period from 0.5 to 2.0 ns (run at 15
periods, 1.0 and 0.833 ns among them), and every
pin of both levels is placed by script, the top's operand edge where release
1.2 put it, and held to the committed pin lists `doc/mxe_top_pins.csv` and
`doc/mxe_part_pins.csv`. Both levels are signed off: `make signoff` in run
R16 gave SIGNOFF PASS at `mxe_part` and `mxe_top` and recorded the figures,
and `make signoff` from a fresh clone of the release commit `6957dfb` gave
SIGNOFF PASS at both with `--release`, layouts byte for byte R16's, and the
hand-off and the project's scripts passed (run R17). The table gives each
target against the measured figure and the run that produced it. Run records are in `runs/`, and the
partition's layout is in `runs/images/mxe_part.png`.

Earlier releases stay buildable from their commits: check the commit out and
run `make signoff`. Release 1.2 (`5225296`, run R14) rebuilds its base there,
checks it against the hashes that it recorded and makes its metal-only ECO;
releases 1.1 (`dae272f`, run R11) and 1.0 (`d2dd0b2`, run R9) build as they
were signed off.

## Targets and measured results

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at SS (extracted, 5% OCV, 30 ps) | no negative slack | `mxe_part` +41.5 ps, `mxe_top` +32.2 ps (sign-off); flat across both, every path, +26.2 ps | R16 `cc88df7`, R17 `6957dfb` | met |
| Hold at SS, TT and FF (8 ps uncertainty) | no negative slack | worst at FF: `mxe_part` +7.1 ps, `mxe_top` +7.4 ps (sign-off); flat across both, every path, +8.0 ps | R16 `cc88df7`, R17 `6957dfb` | met |
| Modes `func` and `shift`, ring clock 100 MHz | timed in both modes | slack check passes 36 of 36 items at each level, scan enable timed in `shift` | R16 `cc88df7`, R17 `6957dfb` | met |
| Hand-off constraints | standalone, as signed off | 12 resolved files, each timing exactly as its mode's own files | `make handoff`, R16 `cc88df7`, R17 `6957dfb` | met |
| Pins | placed by script; operand edge as release 1.2 | every signal pin of both levels by `flow/common/pins.tcl`; all 1,044 north-edge pins at release 1.2's places; 1,272 top and 360 partition pins at the places of the committed lists | `make pin-check`, R16 `cc88df7`, R17 `6957dfb` | met |
| Benches at the core period | every run passes at 1.0 and 0.833 ns | 16 of 16 runs at each period on the RTL; the directed LAST runs fail on release 1.1's rule at both | R15 `e3b9466`, R16 `cc88df7`, R17 `6957dfb` | met |
| Spare cells | about 1% of placed cells, both levels | `mxe_part` 266 spares and 19 ties in 19 clusters (1.0% of 27,160 placed); `mxe_top` 238 and 17 in 17 clusters (1.1% of 22,273) | R16 `cc88df7`, R17 `6957dfb` | met |
| Tile turnaround (`bench_tile_cycles`) | at most 4,160 cycles | 4,160 | R16 `cc88df7`, R17 `6957dfb` | met |
| Check latency (`bench_check_latency_cycles`) | at most 4 cycles | 4 | R16 `cc88df7`, R17 `6957dfb` | met |
| Operand pins to multiplier inputs | at most 4 cycles | 3 register stages (2 in the top, 1 in the partition) | `check_operand_latency.py`, R16 `cc88df7`, R17 `6957dfb` | met |
| Lane accumulate loop | one cycle | one beat a cycle a lane (tile interval 4,160) | top bench `workload`, R16 `cc88df7`, R17 `6957dfb` | met |
| SLVT share | at most 25% of cells | 0% at both levels | `check_slvt_share.py`, R16 `cc88df7`, R17 `6957dfb` | met |
| Outline | about 2:1, long edges north and south | 533.52 x 267.84 um (1.99:1), 142,898 um2 (goal at most 143,000); partition 125.98 x 110.16 um, 13,878 um2 (goal at most 13,900) | R16 `cc88df7`, R17 `6957dfb` | met |
| Partition utilization at start | 52% with scan flops | 51.98% of the frozen core at floorplan | R16 `cc88df7`, R17 `6957dfb` | met |
| Channels between partitions | plain, at most 12 um | 8.42 um and 8.64 um, no rows | `check_floorplan.py`, R16 `cc88df7`, R17 `6957dfb` | met |
| Routing layers | partition M1 to M6; top M1 to M7 less every third M7 track; M8, M9 supply | M2 to M6; M2 to M7 with the 2,778 reserved tracks blocked, and open in the top's LEF | R16 `cc88df7`, R17 `6957dfb` | met |
| Static IR drop, 3% per rail shared 0.75% (partition) and 2.25% (top) | within each share | `mxe_part` 0.30% (worst rail) fed at the top's M7 feed points, at 33.7 mW; `mxe_top` 1.80% (VDD) and 1.41% (VSS) fed at the chip's micro-bumps, at 284.3 mW | R16 `cc88df7`, R17 `6957dfb` | met |
| DRC and LVS | no class of error beyond a stock block's | both pass at both levels | R16 `cc88df7`, R17 `6957dfb` | met |
| Withdrawn 64x256 shape | no instance in any netlist | none, at every stage of both levels | `check_withdrawn_macro.py`, R16 `cc88df7`, R17 `6957dfb` | met |
| Scan | full scan, every chain shifts | 5 chains in the partition, 37 at the top, all shifted; spare flops on no chain | scan simulation, R16 `cc88df7`, R17 `6957dfb` | met |
| Control outputs after reset | none unknown | none, from unknown state and after a random scan load, on RTL and netlists | four-state reset simulation, R16 `cc88df7`, R17 `6957dfb` | met |

The requirements estimate about 27,000 cells a partition, 15,000 at the top
and 230,000 placed cells in all; the locked `cells` ceilings are twice each
level's estimate. Cells exclude fill, decap and taps. The spares and their
tie cells are counted apart from the function's cells (R16).

| Level | Estimate | Synthesized | Placed, function | Placed, spares and ties |
|---|---|---|---|---|
| `mxe_part` | 27,000 | 21,939 | 26,875 | 285 |
| `mxe_top` | 15,000 | 12,589 | 22,018 | 255 |
| Block (8 partitions and the top) | 230,000 placed | 188,101 | 237,018 | 2,535 |

## Open items

Nothing is listed in `signoff/pending`. The SRAMs have a typical timing view
and an empty layout in the kit, so every figure through an SRAM, the power and
the IR drops are estimates. The pin places are checked at 1.0 GHz only. The
release note, *Nonius-MXE release 1.3*, lists the known limitations.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the partition's flow through global placement with its
layout gate and its pin list, the equivalence proof of that placed netlist
against the RTL, the early sign-off of both levels, the project's own checks
and the self-test of the bench's access schedule. `.ci/run` installs what it
needs and runs it; from a fresh clone with an empty HOME it passed in 13
minutes at the release commit `6957dfb`. `make all` builds
both levels to GDS. `make signoff` builds them, runs the sign-off command at
both levels, then the hand-off and its self-test, and the project's scripts
(flat timing, the pin checks, scan shift and four-state reset simulations,
every bench run at 1.0 and 0.833 ns, and the floorplan, SLVT,
operand-latency and withdrawn-shape checks). `make handoff` gathers the
views, spare maps, pin lists and resolved constraints, and needs the sign-off
runs. From a fresh clone of `6957dfb`, `make signoff` ran to its end in 52
minutes at eight threads a layout stage and 14 sign-off jobs (run R17).

The project needs the sign-off command `signoff`, which is installed on the
machine and configured in `signoff/`; only its verdict SIGNOFF PASS counts as
signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each runs are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbenches and SRAM models |
| `doc/` | specification, interface, design review, bank map, integration notes, pin lists, release notes |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, pins, power grid, scan, spare cells, placement, clock tree, routing, GDS and flat timing scripts |
| `tools/` | the tool command lines, the synthesis and simulation makefiles and the tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table, run records, report excerpts, recorded sign-off figures and the layout pictures |
| `tests/` | bad inputs for the checks, scan and reset simulations |
