==========================
Nonius-MXE release 1.2
==========================

Release 1.2 puts spare cells into the base layers of both levels, signs that base off, and
then changes LAST's rule on metal only against it. A chip that takes this release gets a
block with spares and with a metal-only ECO path that has been used once, so that a later
functional change after tape-out needs new metal and via masks only.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Change
     - Why
     - Review row
   * - Spare cells in both levels' base layers
     - Release 1.1 carried no spares, so any functional change after tape-out would have
       needed new base masks. Each level's place stage fixes clusters of 14 spares before
       the timing-driven placement: 19 in the partition (two beside the ring node) and 17
       at the top, about 1% of each level's placed cells. The layout gate accepts the spare
       flops' tied clocks by name, and only theirs.
     - E4
   * - LAST keeps an uncorrectable event and clears on a ring write
     - After one uncorrectable tile, a later corrected tile overwrote it in LAST, and
       only the ring reset pin, which clears all eight partitions' logs and CTRL, could
       release the log. LAST now keeps a class 3 event against class 1 and 2 events, and
       any owned ring write to it clears it. The specification, the interface, the model
       and both benches changed with the RTL, and directed runs fail on the old rule.
     - E1, E5
   * - The change made on metal only
     - The base is rebuilt from ``rtl/`` as it stands, and the change is a patch in
       ``eco/`` applied to a copy, so the base reproduces its recorded hashes. The edit is
       derived by function from the base's routed netlist, wired on eight spares beside
       the ring node and proved equal to the changed RTL before routing. Only the touched
       nets are rerouted. The sign-off command's ``frozen`` check holds the partition's
       base layers, placement, pins, outline and clock tree to the base, and the top's
       database and DEF keep the base's recorded hashes.
     - E2, E3
   * - Mask list
     - The base and ECO GDS are compared layer by layer. The ECO changes M2 to M5 and V1 to
       V4 of the partition, and nothing of the top's own.
     -

Sign-off state
==============

The base was signed off at both levels in run R12, and the ECO design in run R13, each
with the figures recorded. At the release commit ``5225296``, ``make signoff`` from a fresh
clone rebuilt the base with its recorded hashes, made the ECO and gave SIGNOFF PASS at
``mxe_part_eco`` (31 checks) and ``mxe_top_eco`` (31 checks) with ``--release``, and the
project's scripts passed (run R14, which repeated R13's figures).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (R13)
     - ``mxe_part_eco``
     - ``mxe_top_eco``
   * - Setup slack at SS, hold slack at FF
     - +27.5 ps, +8.5 ps
     - +86.4 ps, +6.9 ps
   * - Flat timing across both levels, every path
     -
     - +22.9 ps setup (SS), +8.1 ps hold (FF)
   * - Power at TT on the workload
     - 34.0 mW
     - 286.7 mW
   * - Static IR drop against the share
     - 0.30% of 0.75%
     - 1.81% (VDD) of 2.25%
   * - Spares and their tie cells
     - 266 and 19
     - 238 and 17
   * - ECO: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 22
     - top unchanged
   * - Tile turnaround, check latency
     -
     - 4,160 cycles, 4 cycles

Both levels were placed and routed anew around the spares (R12), so their figures moved.
The partition's setup slack fell from +42.4 ps to +27.5 ps, on a new worst path from the
writeback into a lane's accumulator, and the top's rose from +33.0 ps to +86.4 ps. Flat
setup across both levels rose from +9.6 ps to +22.9 ps. Hold moved by less than 1 ps.

The new placement also moved what the chip sees at the block's edge, so the chip takes this
release's LEF, views and constraints, not 1.1's.

- 788 of the top's 1,044 operand pins moved by -1.44 to +1.25 µm, with the partition's
  pins (``doc/operand_pins.csv``). ``clk`` moved from x 259.452 µm to 258.012 µm and
  ``ring_clk`` from y 178.428 µm to 195.516 µm.
- ``scan_en`` must settle 2,833 ps before a ``clk`` edge at SS (1,745 ps in 1.1), and its
  hold after an edge is 349 ps (391 ps).
- The mean ``ring_clk`` arrival at the top's registers rose from 462 ps to 587 ps at SS.

*Nonius-MXE integration* gives every figure of R13.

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
  growth to the final count, so a large change in the logic moves it away from 1%.
- The partition bench can see a LAST read or clearing write only some edges after it, so
  it fixes the exact edge of the same-edge cases from earlier tiles. The top bench, which
  reads several partitions at chosen edges, checks both directions in the same tile.
- Under 1.1's rule a LAST read at an event's edge, and an event pending across a ring
  reset, give the same result as under the new rule. On the base RTL the runs that hold
  these cases therefore fail through their other cases (class 3 then 1 and 2, and the
  clear), not through these.
- The ECO's edit script is written for this change. It finds its nets by function and
  checks its result on every register, but a different change needs its own rule and
  gates.
- ``rtl/`` and ``tb/`` hold the base's RTL and benches. The RTL of record for this release
  is ``rtl/`` with the patches of ``eco/series`` applied (``make eco-source``).

Rebuilding
==========

``make signoff`` rebuilds the base of both levels, stops unless it has the hashes in
``eco/base.sha256``, makes the ECO sources, the partition ECO (edit, proof, incremental
route, views) and the top ECO, runs the sign-off command on the ECO design at both levels,
then the hand-off, its self-test and the project's scripts, the mask list among them.
``make signoff-base`` signs the base off alone.
