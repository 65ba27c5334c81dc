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

Release 1.2 puts spare cells into the base layers of both levels and changes
LAST's rule on metal only against that base: LAST keeps an uncorrectable
event, and any ring write clears it (*Nonius-MXE release 1.2*). The base is
the flow of commit `c6c90ca` on the RTL of release 1.1, signed off at both
levels in run R12 and recorded by the hashes in `eco/base.sha256`. The ECO
design is release 1.2 (commit `5225296`) and is signed off at both levels:
`make signoff` from a fresh clone of that commit rebuilt the base with its
recorded hashes, ran the ECO stages and gave SIGNOFF PASS at `mxe_part_eco`
and `mxe_top_eco` with `--release`, and the project's own scripts passed
(run R14, which repeated the figures that R13 recorded at `0a36945`). `rtl/` and `tb/` hold
the base's RTL and benches, and the change is the patches of `eco/`, which
the build applies to a copy. Releases 1.1 (`dae272f`, run R11) and 1.0
(`d2dd0b2`, run R9) stay buildable from their commits. The table gives each
target against the measured figure of the ECO design and the run that
produced it. Run records are in `runs/`, and the partition's layout is in
`runs/images/mxe_part.png`.

## Targets and measured results

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at SS (extracted, 5% OCV, 30 ps) | no negative slack | `mxe_part_eco` +27.5 ps, `mxe_top_eco` +86.4 ps (sign-off); flat across both, every path, +22.9 ps | R13 `0a36945`, R14 `5225296` | met |
| Hold at SS, TT and FF (8 ps uncertainty) | no negative slack | worst at FF: `mxe_part_eco` +8.5 ps, `mxe_top_eco` +6.9 ps (sign-off); flat across both, every path, +8.1 ps | R13 `0a36945`, R14 `5225296` | met |
| Modes `func` and `shift`, ring clock 100 MHz | timed in both modes | slack check passes 36 of 36 items at each level, scan enable timed in `shift` | R13 `0a36945`, R14 `5225296` | met |
| Hand-off constraints | standalone, as signed off | 12 resolved files, each timing exactly as its mode's own files | `make handoff`, R13 `0a36945` | met |
| Metal-only ECO | base layers, placement, pins, outline and clock tree of the base | partition: 0 cells added, removed, resized or moved, 22 nets rerouted, frozen check passes; 8 masks changed (M2 to M5, V1 to V4); top: database and DEF with the base's hashes | R13 `0a36945`, R14 `5225296` | met |
| ECO function | equal to the changed RTL | edited netlist proved equal before routing; sign-off `equiv` and `rtl` pass | R13 `0a36945`, R14 `5225296` | met |
| Spare cells | about 1% of placed cells, both levels | `mxe_part` 266 spares and 19 ties in 19 clusters (1.0% of 26,699 placed); `mxe_top` 238 and 17 in 17 clusters (1.0% of 23,080) | R12 `a37f2ed` | met |
| Tile turnaround (`bench_tile_cycles`) | at most 4,160 cycles | 4,160 | R13 `0a36945`, R14 `5225296` | met |
| Check latency (`bench_check_latency_cycles`) | at most 4 cycles | 4 | R13 `0a36945`, R14 `5225296` | met |
| Operand pins to multiplier inputs | at most 4 cycles | 3 register stages (2 in the top, 1 in the partition) | `check_operand_latency.py`, R13 `0a36945` | met |
| Lane accumulate loop | one cycle | one beat a cycle a lane (tile interval 4,160) | top bench `workload`, R13 `0a36945` | met |
| SLVT share | at most 25% of cells | 0% at both levels | `check_slvt_share.py`, R13 `0a36945` | met |
| Outline | about 2:1, long edges north and south | 533.52 x 267.84 um (1.99:1), 142,898 um2 (goal at most 143,000); partition 125.98 x 110.16 um, 13,878 um2 (goal at most 13,900) | R13 `0a36945`, R14 `5225296` | met |
| Partition utilization at start | 52% with scan flops | 51.91% of the frozen core at floorplan | R12 `a37f2ed` | met |
| Channels between partitions | plain, at most 12 um | 8.42 um and 8.64 um, no rows | `check_floorplan.py`, R13 `0a36945` | met |
| Routing layers | partition M1 to M6; top M1 to M7 less every third M7 track; M8, M9 supply | M2 to M6; M2 to M7 with the 2,778 reserved tracks blocked, and open in the top's LEF | R13 `0a36945`, R14 `5225296` | met |
| Static IR drop, 3% per rail shared 0.75% (partition) and 2.25% (top) | within each share | `mxe_part_eco` 0.30% (worst rail) fed at the top's M7 feed points, at 34.0 mW; `mxe_top_eco` 1.81% (VDD) and 1.42% (VSS) fed at the chip's micro-bumps, at 286.7 mW | R13 `0a36945`, R14 `5225296` | met |
| DRC and LVS | no class of error beyond a stock block's | both pass at both levels | R13 `0a36945`, R14 `5225296` | met |
| Withdrawn 64x256 shape | no instance in any netlist | none, at every stage of both levels | `check_withdrawn_macro.py`, R13 `0a36945` | met |
| Scan | full scan, every chain shifts | 5 chains in the partition, 37 at the top, all shifted; spare flops on no chain | scan simulation, R13 `0a36945` | met |
| Control outputs after reset | none unknown | none, from unknown state and after a random scan load, on the ECO's RTL and netlists | four-state reset simulation, R13 `0a36945` | met |

The requirements estimate about 27,000 cells a partition, 15,000 at the top
and 230,000 placed cells in all; the locked `cells` ceilings are twice each
level's estimate. Cells exclude fill, decap and taps. The spares and their
tie cells are counted apart from the function's cells (R12 and R13; the ECO
adds, removes and moves no cell).

| Level | Estimate | Synthesized | Placed, function | Placed, spares and ties |
|---|---|---|---|---|
| `mxe_part` | 27,000 | 21,853 (21,939 for the changed RTL) | 26,414 | 285 |
| `mxe_top` | 15,000 | 12,587 | 22,825 | 255 |
| Block (8 partitions and the top) | 230,000 placed | 187,411 | 234,137 | 2,535 |

## Open items

Nothing is listed in `signoff/pending`. The SRAMs have a typical timing view
and an empty layout in the kit, so every figure through an SRAM, the power and
the IR drops are estimates. The top's configuration for the ECO has no frozen
table, because the sign-off command refuses a frozen start whose content is
the final layout itself, and the top's layout is the base's byte for byte;
`make eco-top-check` holds it to the base's recorded hashes instead. The
release note, *Nonius-MXE release 1.2*, lists the known limitations.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels and its lock, design and bench checks on the ECO's
sources, the partition's flow through global placement with its layout gate,
the equivalence proof of that placed netlist against the RTL, the early
sign-off of both levels, the project's own checks and the self-tests of the
bench's access schedule and of the mask list. From a fresh clone with an
empty HOME, `.ci/run` passed in 14 minutes at the release commit `5225296`
(run R14). `make all` builds the base of
both levels to GDS. `make signoff` rebuilds the base, stops unless it has
the hashes in `eco/base.sha256`, makes the ECO sources, the partition ECO
(edit on the spares, proof before routing, incremental route, views) and the
top ECO, runs the sign-off command on the ECO design at both levels, then the
hand-off and its self-test, and the project's scripts (flat timing, the mask
list, the ECO edit's self-test, scan shift and four-state reset simulations,
and the floorplan, SLVT, operand-latency and withdrawn-shape checks).
`make signoff-base` signs the base off alone. `make handoff` gathers the
views, spare maps and resolved constraints of the ECO design, and needs its
sign-off runs. From a fresh clone of `5225296`, `make signoff` ran to its end
in 57 minutes (run R14).

The project needs the sign-off command `signoff`, which is installed on the
machine and configured in `signoff/`; only its verdict SIGNOFF PASS counts as
signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each runs are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base, one module per file |
| `eco/` | the ECO's patches of the RTL and benches, their order and the base's recorded hashes |
| `tb/` | reference model, testbenches and SRAM models |
| `doc/` | specification, interface, design review, bank map, integration notes, operand pin list, release notes |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree, routing, ECO, GDS and flat timing scripts |
| `tools/` | the tool command lines, the synthesis script and the tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table, run records, report excerpts, recorded sign-off figures and the layout pictures |
| `tests/` | bad inputs for the checks, the ECO's planted fault, scan and reset simulations |
