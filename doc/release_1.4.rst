======================
Nonius-MXE release 1.4
======================

Release 1.4 adds a 1.2 GHz grade of the block beside the 1.0 GHz grade. Both are built
from release 1.3's RTL, with the same function, cycle counts, outline, pins and supply
grid, and both keep the module and view names ``mxe_part`` and ``mxe_top``, so the chip
takes either grade by its views alone. The 1.0 GHz grade stays the low-leakage part.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Change
     - Why
     - Review row
   * - The 1.2 GHz grade
     - Sign-off configurations ``mxe_part_1g2`` and ``mxe_top_1g2`` with ``clk`` at 833 ps,
       their own design files, mode constraints, build folders and hand-off
       (``build/handoff_1g2``). Each grade's top reads its own grade's partition views and
       sign-off report by path. The benches run at each grade's own period.
     - F3, F4
   * - Frozen testbench
     - ``tb/`` is locked for this release, and ``tb/pending`` replaces ``signoff/pending``
       as the one list of open items. No file of ``tb/`` changed.
     - F5
   * - No cycle added
     - Both grades keep three operand stages, the check latency of 4 and the tile of 4,160
       cycles. No RTL changed.
     - F1
   * - Flavours of the 1.2 GHz grade
     - The frozen partition core holds the 1.0 GHz synthesized netlist at 51.98%, and a
       synthesis for 833 ps grew it by 2.4% (R18). So the grade's partition takes that
       netlist with every cell but the clock gates moved to its LVT twin, of the same
       footprint. The top is synthesized at 833 ps and moved to LVT likewise. The repairs
       in layout size in LVT and give slack back in RVT, and a scripted stage after
       routing moves the cells of paths that still miss to SLVT (in R23 no cell at either
       level).
     -
   * - A second M8 strap of each net
     - On release 1.3's grid the 1.2 GHz top was estimated at 2.16% on the floorplan (R19)
       and signed off at 2.19% (R18), against its share of 2.25%. A second 0.48 um M8 strap
       beside each one brought it to 1.75% in sign-off. The 1.0 GHz top was re-spun on the
       same grid, and its drop fell from 1.80% to 1.44%.
     - F2
   * - Partition output load in sign-off
     - The partition's signed-off and hand-off constraints now state the 20 fF and 50 ps
       that the top puts on its drain and status outputs, as its layout constraints did, so
       its sign-off times those outputs as the top loads them. The 1.0 GHz partition's
       layout is byte for byte release 1.3's.
     -
   * - Spare cells held to committed lists
     - The top's two ring-node spare clusters followed each grade's own placement of the
       ring node's registers, a few microns apart (R21). They now stand at a fixed centre,
       the 1.0 GHz grade's, and both grades' spare maps at both levels are held to
       ``doc/mxe_part_spares.csv`` and ``doc/mxe_top_spares.csv`` at hand-off. The 1.0 GHz
       layouts did not change, and the 1.2 GHz top was rebuilt (R22).
     -

Sign-off state
==============

Run R23 (``make signoff`` with the release bars, from a fresh clone of ``93090d7``) gave
SIGNOFF PASS at all four configurations, and the hand-off and the project's scripts of
both grades passed. The figures of three configurations were recorded by R20 and of the
1.2 GHz top by R22, and R23's record check held every one of them. R24, a clean
``make signoff`` with ``--record`` from a fresh clone of ``9ee27a0``, wrote the same figures
at all four configurations. Both grades start at
51.98% of the frozen core.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure (R23)
     - ``mxe_part``
     - ``mxe_top``
     - ``mxe_part_1g2``
     - ``mxe_top_1g2``
   * - Setup slack at SS
     - +41.5 ps
     - +34.3 ps
     - +22.9 ps
     - +16.8 ps
   * - Hold slack at FF
     - +7.1 ps
     - +6.8 ps
     - +8.1 ps
     - +6.8 ps
   * - Flat timing, setup at SS and hold at FF
     -
     - +29.0, +8.1 ps
     -
     - +13.2, +8.1 ps
   * - Hold buffers
     - 2,585
     - 2,902
     - 3,525
     - 3,712
   * - Power at TT on the workload
     - 33.8 mW
     - 284.4 mW
     - 41.1 mW
     - 347.2 mW
   * - Static IR drop against the share
     - 0.30% of 0.75%
     - 1.44% of 2.25%
     - 0.37% of 0.75%
     - 1.75% of 2.25%
   * - Placed cells
     - 27,160
     - 22,288
     - 30,796
     - 24,682
   * - RVT, LVT, SLVT cells
     - 23,809, 3,351, 0
     - 20,638, 1,650, 0
     - 17,666, 13,130, 0
     - 15,153, 9,529, 0
   * - SLVT share (the block in brackets)
     - 0%
     - 0% (0%)
     - 0%
     - 0% (0%)

Known limitations
=================

- The SRAMs have a typical timing view and no layout in the kit, so every figure through
  an SRAM, the power and the IR drops are estimates.
- The 1.2 GHz grade has the least margin. Its top has +16.8 ps of setup at SS and +6.8 ps
  of hold at FF, and its partition +8.1 ps of hold at FF. The top's slack moves by chance
  with its placement: R21's build of the same netlist gave +8.7 ps, and R22's, with two
  spare clusters moved by a few microns, +16.8 ps.
- The ``done_first`` mutant of release 1.3 still survives. The mutant bars pass.
- CI ran for 24 minutes from a fresh clone of ``93090d7`` beside a release run (R23),
  against its aim of 20 minutes.
