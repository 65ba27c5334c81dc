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

Release 1.1 hands off standalone mode constraints for each corner, times
scan enable in the `shift` mode with arcs in the views, judges flat timing on
every path and checks the SRAM access schedule in the benches (*Nonius-MXE
release 1.1*). Release 1.1 (commit `dae272f`) is signed off at both levels:
`make signoff` from a fresh clone of that commit gave SIGNOFF PASS at
`mxe_part` and at `mxe_top` with the project's own scripts passing, and
`signoff run --release` passed at both levels (run R11, which repeated the
figures that R10 recorded at `774ce18`). Release 1.0 (commit `d2dd0b2`, run
R9) stays buildable from its commit. The table gives each target against the measured
figure and the run that produced it. Run records are in `runs/`, and the
partition's layout is in `runs/images/mxe_part.png`.

## Targets and measured results

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at SS (extracted, 5% OCV, 30 ps) | no negative slack | `mxe_part` +42.4 ps, `mxe_top` +33.0 ps (sign-off); flat across both, every path, +9.6 ps | R11 `dae272f` | met |
| Hold at SS, TT and FF (8 ps uncertainty) | no negative slack | worst at FF: `mxe_part` +8.7 ps, `mxe_top` +7.5 ps (sign-off); flat across both, every path, +8.1 ps | R11 `dae272f` | met |
| Modes `func` and `shift`, ring clock 100 MHz | timed in both modes | slack check passes 36 of 36 items at each level, scan enable timed in `shift` | R11 `dae272f` | met |
| Hand-off constraints | standalone, as signed off | 12 resolved files, each timing exactly as its mode's own files | `make handoff`, R11 `dae272f` | met |
| Tile turnaround (`bench_tile_cycles`) | at most 4,160 cycles | 4,160 | R11 `dae272f` | met |
| Check latency (`bench_check_latency_cycles`) | at most 4 cycles | 4 | R11 `dae272f` | met |
| Operand pins to multiplier inputs | at most 4 cycles | 3 register stages (2 in the top, 1 in the partition) | `check_operand_latency.py`, R11 `dae272f` | met |
| Lane accumulate loop | one cycle | one beat a cycle a lane (tile interval 4,160) | top bench `workload`, R11 `dae272f` | met |
| SLVT share | at most 25% of cells | 0% at both levels | `check_slvt_share.py`, R11 `dae272f` | met |
| Outline | about 2:1, long edges north and south | 533.52 x 267.84 um (1.99:1), 142,898 um2 (goal at most 143,000); partition 125.98 x 110.16 um, 13,878 um2 (goal at most 13,900) | R11 `dae272f` | met |
| Partition utilization at start | 52% with scan flops | 51.91% of the frozen core at floorplan, 55.4% placed | R11 `dae272f` | met |
| Channels between partitions | plain, at most 12 um | 8.42 um and 8.64 um, no rows | `check_floorplan.py`, R11 `dae272f` | met |
| Routing layers | partition M1 to M6; top M1 to M7 less every third M7 track; M8, M9 supply | M2 to M6; M2 to M7 with the 2,778 reserved tracks blocked, and open in the top's LEF | R11 `dae272f` | met |
| Static IR drop, 3% per rail shared 0.75% (partition) and 2.25% (top) | within each share | `mxe_part` 0.31% (worst rail) fed at the top's M7 feed points, at 33.9 mW; `mxe_top` 1.81% (VDD) and 1.42% (VSS) fed at the chip's micro-bumps, at 285.8 mW | R11 `dae272f` | met |
| DRC and LVS | no class of error beyond a stock block's | both pass at both levels | R11 `dae272f` | met |
| Withdrawn 64x256 shape | no instance in any netlist | none, at every stage of both levels | `check_withdrawn_macro.py`, R11 `dae272f` | met |
| Scan | full scan, every chain shifts | 5 chains in the partition, 37 at the top, all shifted | scan simulation, R11 `dae272f` | met |
| Control outputs after reset | none unknown | none, from unknown state and after a random scan load | four-state reset simulation, R11 `dae272f` | met |

The requirements estimate about 27,000 cells a partition, 15,000 at the top
and 230,000 placed cells in all; the locked `cells` ceilings are twice each
level's estimate. Cells exclude fill, decap and taps (R11).

| Level | Estimate | Synthesized | Placed |
|---|---|---|---|
| `mxe_part` | 27,000 | 21,853 | 26,632 |
| `mxe_top` | 15,000 | 12,610 | 23,338 |
| Block (8 partitions and the top) | 230,000 placed | 187,434 | 236,394 |

The top's placed count holds 9,877 buffers, 425 of them in the clock tree,
and 3,471 cells inserted by hold repair, most of them on the operand inputs
and drain captures (run R7 gives why they are needed).

## Open items

Nothing is listed in `signoff/pending`. The SRAMs have a typical timing view
and an empty layout in the kit, so every figure through an SRAM, the power and
the IR drops are estimates. The release note, *Nonius-MXE release 1.1*, lists the
known limitations.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the partition's flow through global placement with
its layout gate, the equivalence proof of that placed netlist against the
RTL, the early sign-off of both levels, the project's own checks and the
bench's access-schedule self-test. From a fresh clone with an empty HOME,
`.ci/run` passed in 12 minutes at the release commit `dae272f` (run R11). `make all` builds
both levels to GDS. `make handoff` gathers the hand-off views, writes each
mode's constraints for each corner and compares them with the mode's own
files, and needs both levels' sign-off runs. `make signoff` rebuilds every
level, runs the sign-off command at both levels, the hand-off and its
self-test, and then the project's scripts (flat timing, scan shift and
four-state reset simulations, and the floorplan, SLVT, operand-latency and
withdrawn-shape checks); from a fresh clone of `dae272f` it ran to its end in
51 minutes (run R11).

The project needs the sign-off command `signoff`, which is installed on the
machine and configured in `signoff/`; only its verdict SIGNOFF PASS counts as
signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each runs are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbenches and SRAM models |
| `doc/` | specification, interface, design review, bank map, integration notes, operand pin list, release note |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and flat timing scripts |
| `tools/` | the tool command lines, the synthesis script and the tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table, run records, report excerpts, recorded sign-off figures and the layout pictures |
| `tests/` | bad inputs for the checks, scan and reset simulations |
