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

The partition signs off (SIGNOFF PASS, runs R4 and R6). The design as a whole is
**not signed off**: the top's whole sign-off run passes every check but its
static IR drop, which stays open (see below). The table gives each target
against the latest measured figure and the run that produced it. Run records
are in `runs/`.

## Targets and measured results

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at SS (extracted, 5% OCV, 30 ps) | no negative slack | `mxe_part` +41.6 ps, `mxe_top` +13.8 ps (sign-off); flat across both +3.4 ps | R4 `00f7a71`; R5 `2a3f11f`; R6 `664a239` | met |
| Hold at FF (8 ps uncertainty) | no negative slack | `mxe_part` +10.0 ps, `mxe_top` +7.9 ps (sign-off); flat across both +8.6 ps | R4 `00f7a71`; R5 `2a3f11f`; R6 `664a239` | met |
| Modes `func` and `shift`, ring clock 100 MHz | timed in both modes | slack check passes 36 of 36 items at each level | R4 `00f7a71`; R5 `2a3f11f` | met |
| Tile turnaround (`bench_tile_cycles`) | at most 4,160 cycles | 4,160 | top bench `workload`, `208acdf` | met |
| Check latency (`bench_check_latency_cycles`) | at most 4 cycles | 4 | top bench `latency`, `208acdf` | met |
| Operand pins to multiplier inputs | at most 4 cycles | 3 register stages | `check_operand_latency.py`, R3 `aa2733a` | met |
| Lane accumulate loop | one cycle | one beat a cycle a lane (tile interval 4,160) | top bench `workload`, `208acdf` | met |
| SLVT share | at most 25% of cells | 0% at both levels | `check_slvt_share.py`, R3 `aa2733a` | met |
| Outline | about 2:1, long edges north and south | 533.52 x 267.84 um (1.99:1) | R3 `aa2733a` | met |
| Partition utilization at start | 52% with scan flops | 52.0% at floorplan, 55.2% routed | R2 `fa6a12e` | met |
| Channels between partitions | plain, at most 12 um | 8.42 um and 8.64 um, no rows | `check_floorplan.py`, R3 `aa2733a` | met |
| Routing layers | partition M1 to M6; top M1 to M7 less every third M7 track; M8, M9 supply | M2 to M6; M2 to M7, 2,778 reserved tracks blocked | R2, R3 | met |
| Static IR drop | 1.5% per rail at each level | `mxe_part` 0.74% fed at the M7 feed points; `mxe_top` 4.10% (VDD) and 3.48% (VSS) fed at the chip's micro-bumps | R4 `00f7a71`; R5 `2a3f11f` | open at the top |
| DRC and LVS | no class of error beyond a stock block's | both pass at both levels | R4 `00f7a71`; R5 `2a3f11f` | met |
| Withdrawn 64x256 shape | no instance in any netlist | none, at every stage of both levels | R3 `aa2733a` | met |
| Scan | full scan, every chain shifts | 5 chains in the partition, 37 at the top, all shifted | scan simulation, R3 `aa2733a` | met |
| Control outputs after reset | none unknown | none, from unknown state and after a random scan load | four-state reset simulation, R3 `aa2733a` | met |

## Open items

- The top's static IR drop reads 4.10% (VDD) and 3.48% (VSS) against its
  1.5% share, at 474 mW with the chip's micro-bumps modelled as 16.2 um square
  pads. Run R5 gives the cause and what was tried; it is listed in
  `signoff/pending`, so the top's run ends SIGNOFF OPEN with every other check
  passed.
- The locked planned sizes (`cells`) of both levels are twice the estimates
  of the requirements (54,000 and 30,000 against 27,000 and 15,000); the
  project keeps the requirements' figures as its own target and lists this in
  `signoff/pending`.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the partition's flow through global placement with
its layout gate, the equivalence proof of that placed netlist against the
RTL, the early sign-off of both levels, and the project's own checks. From a
fresh clone with an empty HOME, `.ci/run` passed in 14 minutes at commit
`664a239`, and `make signoff` ran there to its end in 27 minutes (run R6).
`make all` builds both levels to GDS, `make handoff` gathers the hand-off
views, and `make signoff` rebuilds every level and runs the sign-off command
with the project's scripts (flat timing, scan shift and four-state reset
simulations, and the floorplan, SLVT, operand-latency and withdrawn-shape
checks).

The project needs the sign-off command `signoff`, which is installed on the
machine and configured in `signoff/`; only its verdict SIGNOFF PASS counts as
signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each runs are listed in `tools/README.rst`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbenches and SRAM models |
| `doc/` | specification, interface, design review, bank map |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS and flat timing scripts |
| `tools/` | the tool command lines, the synthesis script and the tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table, run records and the layout picture |
| `tests/` | bad inputs for the checks, scan and reset simulations |
