R18: the first build of the 1.2 GHz grade, on release 1.3's grid
=================================================================

R18 built both levels of the 1.2 GHz grade (``mxe_part_1g2`` and ``mxe_top_1g2``,
``clk`` at 833 ps) from release 1.3's RTL and floorplan, at commits ``dca5af8`` to
``22e76e9``, and ran the sign-off command on each level whole. Every check passed at both
levels but ``record``, which has no recorded figures for the new configurations yet, and
the top's ``levels``, which reads the partition's verdict.

::

  SIGNOFF FAIL mxe_part_1g2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL mxe_top_1g2 (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The excerpts are in ``reports/r18_mxe_part_1g2_signoff.txt`` and
``reports/r18_mxe_top_1g2_signoff.txt``. The top's IR drop was 2.19% on release 1.3's
grid, against its share of 2.25%, so the grid was strengthened before the grade was built
again (R19).

Synthesis
---------

The frozen partition core holds the 1.0 GHz grade's synthesized netlist at 51.98%, with
about 3 um2 of cells to spare. Synthesis for 833 ps grew it in both trials (area of cells
and macros, worst slack by synthesis's own estimate):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Partition netlist
     - Area (um2)
     - Worst slack
   * - 1.0 GHz grade (RVT, then LVT), 1,000 ps
     - 6,434.3
     - -69.1 ps
   * - LVT first, RVT allowed, 833 ps
     - 6,555.2
     - -68.5 ps
   * - LVT alone (RVT clock gates), 833 ps
     - 6,511.4
     - -37.6 ps

So the 1.2 GHz partition takes the 1.0 GHz netlist with every cell but the 64 clock
gates moved to its LVT twin (``flow/common/threshold_move.py``, 18,985 cells). The twins
share footprints, so the floorplan reads 51.98% as before. The top has no frozen area. It
is synthesized at 833 ps and then moved to LVT in the same way (11,557 cells, 23 clock
gates kept).

Before the build, the release 1.3 partition was timed at 833 ps on its own routed wires.
As built it missed by 131.0 ps, with every RVT cell in LVT by 100.1 ps, and with every
cell in SLVT it met with 68.4 ps. The worst path ran from ``u_operand.beat_a`` through a
lane's multiplier, a chain of ``FAx1`` cells, into ``product_even[15]``, with its capture
clock 40 ps early. Placement repair at 833 ps sized that path, so no RTL change was
needed.

Layout
------

Timing in the flow, setup at SS and hold at FF (ps):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Stage
     - ``mxe_part`` setup
     - hold
     - ``mxe_top`` setup
     - hold
   * - Placement, global route
     - +17.7
     - +18.2
     - +36.9
     - +18.3
   * - Clock tree
     - +16.3
     - +8.1
     - -65.6
     - +1.8
   * - Routed
     - +18.1
     - +8.3
     - -6.9
     - +8.1
   * - After the SLVT swap
     - +18.1 (no cell)
     - +8.3
     - +8.0 (6 cells)
     - +8.1

The top's two misses after routing ran from ``res_ready`` into the drain's ``level``
count, the path that release 1.3 had named. Its capture clock arrives 78 ps before the
mean register arrival from which the 400 ps input delay counts, and hold repair had put
four buffers (65 ps) on it. The scripted swap (``flow/common/slvt_swap.tcl``) moved six
cells of the failing paths to SLVT, and no cell had to go back for hold.

The repairs kept LVT where time is short and gave slack back in RVT: the partition
finished with 17,666 RVT and 13,130 LVT cells, the top with 17,608 RVT, 10,447 LVT and 6
SLVT (fill and taps left out).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``mxe_part_1g2``
     - ``mxe_top_1g2``
   * - Setup slack at SS
     - +22.9 ps
     - +8.9 ps
   * - Hold slack at FF
     - +8.1 ps
     - +6.9 ps
   * - Power at TT on the workload
     - 41.1 mW
     - 347.6 mW
   * - Static IR drop, worst rail
     - 0.37% of 0.75%
     - 2.19% (VDD) and 1.72% (VSS) of 2.25%
   * - Placed cells
     - 30,796
     - 28,061

The partition was signed off twice with the same result, the second time after the fill
took SLVT fillers and the cell report counted flavours (commit ``22e76e9``).

Not run in R18: flat timing, the hand-off and the project's scripts for the new grade.
