==========================
Nonius-MXE release 1.0
==========================

Release 1.0 hands Nonius-MXE to chip integration as one hard block, ``mxe_top``, with
eight placements of the hardened partition ``mxe_part`` and 72 SRAMs, on the ASAP7 kit
without the withdrawn ``fakeram7_64x256`` shape, for ``clk`` at 1.0 GHz and ``ring_clk``
at 100 MHz.

What is delivered
=================

- The RTL of both levels, the reference model and the two self-checking testbenches.
- The constraints of each level in the modes ``func`` and ``shift``.
- The flow from synthesis to GDS: scan, floorplan, power grid, placement, clock tree,
  routing and the views.
- The hand-off views of each level, built by ``make handoff``: GDS, LEF, Liberty at SS, TT
  and FF, netlist, SPEF, the mode constraints and the router's SDC, and the top's operand
  pin list (also kept as ``doc/operand_pins.csv``).
- The documents: *Nonius-MXE specification*, *Nonius-MXE interface*, *Design review*,
  *Bank map* and *Nonius-MXE integration*.

Sign-off state
==============

Both levels are signed off. ``make signoff`` from a fresh clone gave SIGNOFF PASS at
``mxe_part`` (28 checks passed) and at ``mxe_top`` (29 checks passed), and the project's
scripts passed: flat timing, the scan shift and four-state reset simulations, and the
floorplan, SLVT, operand-stage, withdrawn-shape and view checks (run R8). The release run
at the release commit is recorded in ``runs/`` as R9.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (R8)
     - ``mxe_part``
     - ``mxe_top``
   * - Setup slack at SS, hold slack at FF
     - +42.4 ps, +8.7 ps
     - +43.9 ps, +7.5 ps
   * - Flat timing across both levels, between registers
     -
     - +25.5 ps (SS), +8.1 ps (FF)
   * - Power at TT on the workload
     - 33.9 mW
     - 285.7 mW
   * - Static IR drop against the share
     - 0.40% of 0.75%
     - 1.81% (VDD) of 2.25%
   * - Tile turnaround, check latency
     -
     - 4,160 cycles, 4 cycles

Known limitations
=================

- The kit gives the SRAMs an empty layout and a typical timing view only. The GDS holds
  empty cells of the SRAMs' names, which the chip fills at its own merge, and every SS
  and FF figure of a path through an SRAM, the power and the IR drops are estimates.
- The IR drops assume the chip's micro-bumps as 16.2 µm square pads, VDD and VSS
  alternating every 21.6 µm in x and each rail every 43.2 µm in y (*Nonius-MXE
  integration*, section Supply).
- The sign-off solver draws each partition's current on its M6 straps at the middle of
  the partition, so the top's drop counts a run along those straps that the partition's
  own cells, spread over its area, do not have.
- The kit has no LVS deck. LVS traces the GDS's metal and vias to the cells' pins, and the
  partitions are traced to their pins at the top, not inside.
- Four mutants of the sign-off command's draw survive the benches. Each is equivalent
  under every stimulus the specification allows (run R7).
- ``scan_en`` has no timing arc in the views, since each mode holds it constant.

Open items
==========

Nothing is listed in ``signoff/pending``. Since R8 the partition's IR sources follow the
final grid's feed lines (380 points a rail), and its IR check alone read 0.31% with them.

Rebuilding
==========

From a clean checkout on a machine with the tools of ``tools/README.rst`` and the sign-off
command:

- ``make all`` builds both levels from the RTL to GDS.
- ``make handoff`` builds the views and copies them, with the commit and a SHA-256 list, to
  ``build/handoff``.
- ``make signoff`` rebuilds every level, runs the project's scripts and the sign-off
  command at the partition and then at the top, and ends with the hand-off.
- ``make ci`` runs the checks of each landing.

Each stage runs on eight threads, and a rebuild at that count repeats the layouts.
