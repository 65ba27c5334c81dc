========================
Nonius-MXE release 1.5.1
========================

Release 1.5.1 is release 1.5 with the top's clock tree and hold repair changed in both
grades. The RTL, testbench, outline, pins, spares, supply grid, the partitions' layouts and
views and every synthesized netlist are release 1.5's, so a chip that takes release 1.5's
partition views keeps them, and only the top's layout, views and hand-off change.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Change
     - Why
     - Review row
   * - S1's column gates aligned on global routes
     - In release 1.5's 1.0 GHz top the gates of S1's columns 0 and 1 reached their clock
       12 to 15 ps after those of columns 2 and 3 once routed, although the tree builder
       had balanced them on placement estimates, so their 528 ``op_data`` bits took two
       delay cells where the others took one. After the tree each column's registers are
       now aimed at the earliest column's, no further ahead of their own S2 column than in
       that column, and a gate that misses its aim by more than 10 ps gets a feed of its
       own from a net above it on its own branch. Column 0 of the 1.0 GHz top gets one.
     - G1
   * - The top's own paths repaired on routed wires
     - Hold repair after the tree now reaches only the top's port paths (its ports and the
       partitions' pins), which keep 8 ps at FF. A path between two of the top's own
       registers is repaired after routing, on extracted wires, to 2 ps: on placement
       estimates the step from S1 into S2 had taken delay cells that the routed paths did
       not need.
     - G1

Sign-off state
==============

Run R30, ``make signoff`` with ``--record`` at ``2e375a4``, gave SIGNOFF PASS at all four
configurations, and the hand-off and the project's scripts of both grades passed. Run R31,
``make signoff`` with the release bars from a fresh clone of the release commit
``c030559``, gave SIGNOFF PASS at all four configurations with R30's layouts, byte for
byte, and its record check held every figure. The figures are R30's, with release 1.5's
(R26) in brackets.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - ``mxe_part``
     - ``mxe_top``
     - ``mxe_part_1g2``
     - ``mxe_top_1g2``
   * - Hold buffers
     - 718 (718)
     - 1,416 (1,696)
     - 722 (722)
     - 1,948 (2,376)
   * - Hold-buffer target, half of release 1.4's
     - 1,292, met
     - 1,451, met
     - 1,762, met
     - 1,856, missed
   * - Setup slack at SS, against the floor
     - +46.0 ps, floor +36.5
     - +58.2 ps (+53.6), floor +29.3
     - +23.2 ps, floor +17.9
     - +24.8 ps (+23.6), floor +3.7
   * - Hold slack at FF
     - +8.9 ps
     - +2.5 ps (+8.0)
     - +8.8 ps
     - +0.8 ps (+7.7)
   * - Power at TT on the workload (release 1.4)
     - 33.73 mW (33.75)
     - 283.90 mW (284.40)
     - 41.15 mW (41.12)
     - 346.94 mW (347.22)
   * - Placed cells
     - 25,239
     - 20,451 (20,480)
     - 28,331
     - 21,912 (22,479)

Known limitations
=================

- The 1.2 GHz top's hold buffers miss half of release 1.4's (1,948 against 1,856). Its
  S1 gates stand within 2.3 ps of each other, and in columns 0 to 2 one ``HB4xp67`` is 1
  to 3 ps short of what an ``op_data`` bit needs at FF, so 1,657 cells stand on its 1,040
  bits. The gates cannot come earlier for the ``op_valid`` enable (review G5). The
  attempts are in the run records of R25, R28 and R29, and the row is in ``tb/pending``.
- Column 1 of the 1.0 GHz top keeps two cells a bit, because its S2 column is 8 ps later
  than the others and S1 cannot move ahead of it without cells on that step; aligning S2
  as well put 122 hold cells on the partitions' ``opr_*`` inputs (R29).
- The least hold at FF is now a path between the top's own registers (+2.5 ps at 1.0 GHz,
  +0.8 ps at 1.2 GHz, with the 8 ps of uncertainty counted); sign-off's extraction
  has read such a path up to 1.5 ps worse than the flow's.
- Release 1.5's other limitations stand: the 1.2 GHz partition's power (0.03 mW over
  release 1.4 after four attempts, the fourth in R29), the top's synthesized netlists,
  which follow the partition's view, the 1.2 GHz top's tree-stage setup on the S1 gates'
  enables, and the estimates through the SRAMs' typical-only views (*Nonius-MXE release
  1.5*).
- CI passed in 9.0 minutes from a fresh clone of ``c030559``, beside the first nine minutes
  of run R31, against its aim of 20 minutes.
