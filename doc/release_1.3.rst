======================
Nonius-MXE release 1.3
======================

Release 1.3 is a full-layer re-spin of the 1.0 GHz block. Its function is release 1.2's:
LAST keeps an uncorrectable event, and an owned ring write clears it. What changes is how
the block is built and held, ahead of a faster grade on the same RTL, benches and pins.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Change
     - Why
     - Review row
   * - LAST's rule in ``rtl/`` and ``tb/``
     - Release 1.2's function lived in patches over release 1.1's RTL, so a new base could
       not be synthesized from ``rtl/``. The node's RTL, the reference model and both
       benches now carry the rule, the partition's design file runs ``last_log`` beside its
       other runs, and no patch is applied at build time. The ECO stages, configurations,
       planted fault, mask list and base hashes are gone from the project.
     - E1, E3
   * - Benches at any core period
     - The same-edge runs of LAST placed their events from ring-edge counts taken at the
       10:1 clock ratio and failed at 0.833 ns. They now place them from the two clocks'
       edge times, and both benches pass every run at 1.0 and 0.833 ns (and at 0.5 to
       2.0 ns); ``make signoff`` runs them at both.
     - F4
   * - Pins by script
     - The top's pins were chosen by the placer, and 788 operand pins moved between 1.1 and
       1.2. Every pin of both levels is now placed by script on a computed track: the top's
       north edge at release 1.2's places, every other pin from its order, its edge and the
       track grid. ``doc/mxe_top_pins.csv`` and ``doc/mxe_part_pins.csv`` are the contract,
       and ``make pin-check`` holds each built layout to them.
     -
   * - A buffer at each partition clock pin
     - With the partition's ``clk`` pin at the middle of its north edge, the wire to the
       tree's root raised the pin's load to 4.9 fF and the south row's clock pins to 68 ps of
       slew at the top. A buffer just inside each partition clock pin holds the load at
       1.2 fF in the SS view.
     -
   * - Partition outputs sized for the top
     - A north partition's drain and status outputs cross the south partition on M7 with
       no place for a buffer. The partition's layout stages size those drivers for 20 fF at
       50 ps. In the flow's trial builds of this release the top's status paths from
       ``u_part3`` had +14.7 ps; with the drivers sized they have +301.6 ps.
     -

Sign-off state
==============

Run R16 (``make signoff`` on ``cc88df7``) gave SIGNOFF PASS at ``mxe_part`` and ``mxe_top``
with the figures recorded, and the hand-off and the project's scripts passed. At the
release commit ``6957dfb``, ``make signoff`` from a fresh clone gave SIGNOFF PASS at
``mxe_part`` (29 checks) and ``mxe_top`` (30 checks) with ``--release``, on layouts byte for
byte R16's, and the hand-off and the project's scripts passed (run R17).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (R16)
     - ``mxe_part``
     - ``mxe_top``
   * - Setup slack at SS, hold slack at FF
     - +41.5 ps, +7.1 ps
     - +32.2 ps, +7.4 ps
   * - Flat timing across both levels, every path
     -
     - +26.2 ps setup (SS), +8.0 ps hold (FF)
   * - Power at TT on the workload
     - 33.7 mW
     - 284.3 mW
   * - Static IR drop against the share
     - 0.30% of 0.75%
     - 1.80% (VDD) of 2.25%
   * - Spares and their tie cells
     - 266 and 19
     - 238 and 17
   * - Hold cells
     - 2,585
     - 2,908
   * - Tile turnaround, check latency
     -
     - 4,160 cycles, 4 cycles

Against release 1.2, the partition's setup slack rose from +27.5 ps to +41.5 ps and the
top's fell from +86.4 ps to +32.2 ps. The top's worst path still runs from ``res_ready``
into the drain's counters (``outstanding`` in release 1.2, the fill ``level`` now), and the
drain now sits under the result pins at the middle of the south edge. Hold moved by less than 1.5 ps at either level. *Nonius-MXE integration* gives
every figure of R16, and run R16's record what moved and why.

What the chip sees
==================

- The outline, the M7 reservation, the supply pins and the port budgets are release
  1.2's.
- None of the top's 1,044 north-edge pins moved: ``op_data``, ``op_valid``, ``op_ready``,
  ``clk`` and ``rst_n`` stand where release 1.2's ``doc/operand_pins.csv`` puts them, so
  the block is a drop-in for release 1.2 at the operand edge.
- The 133 result pins, 20 ring pins and 75 scan pins moved along their edges (227 of 228
  pins): the result pins to the middle of the south edge, the ring pins to the mouth of the
  channel between the rows, the scan pins beside the strips. *Nonius-MXE integration*,
  section Pins moved against release 1.2, gives how far. From this release they are set by
  script and held to ``doc/mxe_top_pins.csv``.
- The chip takes this release's LEF, views and constraints.

Known limitations
=================

- The kit gives the SRAMs an empty layout and a typical timing view only. The GDS holds
  empty cells of the SRAMs' names, which the chip fills at its own merge, and every SS
  and FF figure of a path through an SRAM, the power and the IR drops are estimates.
- The IR drops assume the chip's micro-bumps as 16.2 µm square pads, as in release 1.0.
- The kit has no LVS deck. LVS traces the GDS's metal and vias to the cells' pins, and the
  partitions are traced to their pins at the top, not inside.
- The hand-off constraints name reference registers that only the sign-off command's own
  extraction and its copies of the kit's sequential libraries pick (*Nonius-MXE
  integration*, section Hand-off views).
- One mutant of the sign-off command's draw survived 1.1's benches: the writeback's
  ``done_first`` with its condition inverted (run R10 gives the argument).
- The spare count is a share of the cells at the first placement, set from release 1.1's
  growth to the final count.
- The partition's synthesized netlist needs a core of 123.822 µm or less at 52% to fit
  the frozen outline; loads or limits that grow it must stay out of synthesis.
- The partition bench has one ring node, so its same-edge LAST tiles bound the event's
  edge from one side and rest on the ring plan, which other tiles check at both ends of the
  ring period; the top bench brackets the edge exactly. No run put a core edge at the very
  instant of a sampling ring edge. Run R15 lists these.
- The pin places are computed for this floorplan and checked at 1.0 GHz only; no 1.2 GHz
  build has been made on them.

Rebuilding
==========

``make signoff`` builds both levels from ``rtl/`` to GDS, runs the sign-off command at the
partition and then the top, writes and compares the hand-off, and runs the project's
scripts: flat timing, the pin and operand-pin checks, the floorplan, SLVT,
operand-latency and withdrawn-shape checks, scan shift and four-state reset simulations,
the access-schedule self-test and every bench run at 1.0 and 0.833 ns. Release 1.2 is
rebuilt from its commit ``5225296`` with ``make signoff`` there, which rebuilds its base,
checks it against the recorded hashes and makes its ECO.
