R26: release 1.5 recorded at 144de7e
=====================================

We ran ``make signoff THREADS=8 SIGNOFF="signoff run -j 14 --record"`` at ``144de7e`` with
the build folder of R25, whose layouts it rebuilt unchanged. CI ran beside its last half
hour. It gave:

::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mxe_part_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures, equal to R25's, are in ``signoff.csv``, and the excerpts are
``reports/r26_*_signoff.txt``. The hand-off of both grades passed with its self-test, as
did flat timing at SS, TT and FF with its self-test, the pin and spare checks, 23 of 23
bad inputs, the scan shift of 5 and 37 chains on the new chain order, the four-state
reset runs, the access-schedule self-test and all 16 runs of both benches at 1.0 and
0.833 ns. The partition's synthesized netlist is byte for byte release 1.4's in both
grades (``cmp`` against release 1.4's build at ``4a2a2ab``); the top's is not (see Open
items).

Hold buffers by cause
---------------------

From ``make hold-causes`` on the final netlists (release 1.4 from R23's netlists, built
again at ``4a2a2ab``). The full tables are ``reports/r26_hold_causes_*.txt`` and
``reports/r25_release14_hold_causes_*.txt``, and the clock tree reports and power tables
sit beside them under the same names.

.. list-table::
   :header-rows: 1
   :widths: 14 34 13 13 13 13

   * - Level
     - Class
     - 1.0 GHz, 1.4
     - 1.0 GHz, 1.5
     - 1.2 GHz, 1.4
     - 1.2 GHz, 1.5
   * - partition
     - SRAM inputs
     - 1,406
     - 105
     - 1,614
     - 90
   * -
     - ``opr_*``, ``drn_*``, ``rst_n`` and ring inputs
     - 579
     - 498
     - 584
     - 396
   * -
     - scan SI
     - 579
     - 88
     - 1,307
     - 193
   * -
     - other register D
     - 21
     - 27
     - 20
     - 43
   * -
     - total (target)
     - 2,585
     - 718 (1,292)
     - 3,525
     - 722 (1,762)
   * - top
     - ``op_data`` into S1
     - 2,080
     - 1,568
     - 2,083
     - 1,684
   * -
     - scan SI
     - 629
     - 54
     - 1,331
     - 93
   * -
     - other register D (S1 into S2 among them)
     - 148
     - 36
     - 265
     - 516
   * -
     - partition inputs
     - 44
     - 38
     - 31
     - 81
   * -
     - other
     - 1
     - 0
     - 2
     - 2
   * -
     - total (target)
     - 2,902
     - 1,696 (1,451)
     - 3,712
     - 2,376 (1,856)

In the block (eight partitions and the top) the hold buffers fell from 23,582 to 7,440 at
1.0 GHz and from 31,912 to 8,152 at 1.2 GHz. The top's targets are missed: at least one cell per
``op_data`` bit stays (1.5 a bit on average at 1.0 GHz, 1.6 at 1.2 GHz), and at 1.2 GHz the step from S1, now 8.5 ps before the mean at FF,
into S2 took 516 (R25 gives the four schedules tried).

Clock trees
-----------

From ``make clock-report``, rise arrivals midway between early and late, in ps.
"Skew" is the register spread, greatest less least.

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Figure
     - Corner
     - 1.0 GHz, 1.4
     - 1.0 GHz, 1.5
     - 1.2 GHz, 1.4
     - 1.2 GHz, 1.5
   * - partition ``clk``: mean insertion, skew
     - SS
     - 276.8, 16.4
     - 295.3, 24.9
     - 319.7, 17.1
     - 326.5, 22.6
   * -
     - FF
     - 147.5, 12.7
     - 156.3, 15.9
     - 169.5, 10.7
     - 172.7, 13.2
   * - SRAM clock pins against their earliest launch register
     - SS
     - +0.6 to +9.8
     - -92.2 to -37.5
     - +0.3 to +8.1
     - -83.7 to -47.1
   * -
     - FF
     - +0.8 to +8.0
     - -45.1 to -19.6
     - -0.1 to +5.9
     - -40.1 to -20.6
   * - top ``clk``: mean insertion, skew
     - SS
     - 427.8, 43.5
     - 505.8, 69.0
     - 476.0, 32.9
     - 465.3, 37.9
   * -
     - FF
     - 239.4, 17.5
     - 272.1, 45.0
     - 267.0, 23.7
     - 262.3, 24.4
   * - S1 against the top's mean
     - SS
     - +7.8
     - -2.2
     - +2.9
     - -3.7
   * -
     - FF
     - -2.0
     - -10.0
     - -4.2
     - -8.5
   * - drain against the top's mean
     - SS
     - -12.9
     - -12.2
     - -7.9
     - -6.5
   * -
     - FF
     - +3.7
     - +6.6
     - +6.4
     - +6.2

The 1.0 GHz top's mean moved 33 ps later at FF and 78 ps at SS. Its balance loop put a
delay stage on the partitions' trunk and then one on the top's own tree, each side once,
since the partitions' own insertion had grown by 8.8 ps at FF. Its register skew grew with
it, to 45.0 ps at FF, and the drain's registers on ``res_ready`` still sit 12 ps before
the mean at SS. The 1.2 GHz top's mean moved 5 ps earlier at FF. Both partitions' means
moved later by 3 to 9 ps at FF with the scan order and the SRAM gates' moves.

Power by group
--------------

From ``make power-groups``, at TT on the workload, in mW. The partitions' rows leave out
the sign-off's added SRAM power (26.0 and 31.2 mW), and the tops' rows leave out the
partitions, which the sign-off figure counts at their own runs' power.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Group
     - part 1.0, 1.4
     - part 1.0, 1.5
     - top 1.0, 1.4
     - top 1.0, 1.5
     - part 1.2, 1.4
     - part 1.2, 1.5
     - top 1.2, 1.4
     - top 1.2, 1.5
   * - registers
     - 2.140
     - 2.143
     - 6.297
     - 6.378
     - 2.637
     - 2.659
     - 7.746
     - 7.894
   * - clock gates
     - 0.052
     - 0.054
     - 0.029
     - 0.054
     - 0.062
     - 0.063
     - 0.034
     - 0.064
   * - clock tree
     - 1.023
     - 1.031
     - 2.461
     - 2.248
     - 1.486
     - 1.462
     - 2.941
     - 2.967
   * - hold buffers
     - 0.211
     - 0.173
     - 0.471
     - 0.338
     - 0.267
     - 0.185
     - 0.640
     - 0.520
   * - buffers
     - 0.705
     - 0.707
     - 4.367
     - 4.286
     - 1.019
     - 1.112
     - 5.786
     - 5.276
   * - logic
     - 1.528
     - 1.525
     - 0.736
     - 0.739
     - 2.181
     - 2.204
     - 1.134
     - 1.062
   * - macros (Liberty)
     - 2.096
     - 2.095
     -
     -
     - 2.265
     - 2.265
     -
     -
   * - total of the file
     - 7.755
     - 7.728
     - 14.360
     - 14.043
     - 9.917
     - 9.950
     - 18.281
     - 17.783
   * - sign-off figure
     - 33.755
     - 33.728
     - 284.397
     - 283.868
     - 41.117
     - 41.150
     - 347.217
     - 346.986

The 1.2 GHz partition is 0.033 mW over release 1.4: its hold buffers saved 0.081 mW, but
its registers' switching rose by 0.022 mW with the scan links that now hang on their
outputs, and its buffers by 0.093 mW, LVT repair that the new clock offsets asked for.
The tops' clock gates doubled with S1's gates one size up (0.025 and 0.030 mW).

Slack against release 1.4
-------------------------

No level lost setup against R23. Setup at SS: ``mxe_part`` +46.0 ps (+41.5), ``mxe_top``
+53.6 ps (+34.3), flat +40.4 ps (+29.0); ``mxe_part_1g2`` +23.2 ps (+22.9), ``mxe_top_1g2``
+23.6 ps (+16.8), flat +16.6 ps (+13.2). Hold at FF: +8.9, +8.0 and flat +8.2 ps;
+8.8, +7.7 and flat +8.4 ps. Flat hold between registers at FF, which takes S2 into the
partitions' input registers, is +8.2 and +8.4 ps, so the partition input figures hold
flat.

Paths around the schedule, read on R26's final layouts at SS in the ``func`` mode with the
router's extraction (worst setup slack):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Paths
     - 1.0 GHz
     - 1.2 GHz
   * - into the SRAMs' inputs (partition)
     - +540.6 ps
     - +443.6 ps
   * - into the SRAM clock gates' enables (partition)
     - +454.0 ps
     - +374.2 ps
   * - through the SRAMs' read data (partition)
     - +555.7 ps
     - +401.2 ps
   * - ``op_valid`` into S1's gate enables (top)
     - +109.1 ps
     - +31.1 ps
   * - ``op_valid`` into the sequencer (top)
     - +90.8 ps
     - +36.3 ps
   * - ``res_ready`` into the drain (top)
     - +80.0 ps
     - +31.8 ps

The SRAM paths keep hundreds of picoseconds, so the macros' advance costs nothing that
binds, and the row check keeps its latency of 4 (``bench_check_latency_cycles`` is 4 in
both grades). The 1.2 GHz enable path from ``op_valid`` kept its time (release 1.4's final
stage read +23.2 ps on column 0 with the flow's constraints).

Cells
-----

Placed cells without fill and taps: ``mxe_part`` 25,239 (27,160), ``mxe_top`` 20,480
(22,288), block 222,392 (239,568) at 1.0 GHz against the estimates of 27,000, 15,000 and
230,000; ``mxe_part_1g2`` 28,331 (30,796), ``mxe_top_1g2`` 22,479 (24,682), block
249,127 (271,050). No SLVT cell at either level of either grade. The placed partition
fills 54.73% and 57.08% of its core, within the new bounds of 56% and 58%.

Open items
----------

- The tops' hold buffers, in both grades (``tb/pending``).
- The 1.2 GHz partition's power, 0.08% over release 1.4 (``tb/pending``).
- The top's synthesized netlists, which follow the partition's changed view
  (``tb/pending``).
- The 1.0 GHz top's balance loop, which added a stage on each side, and the 1.2 GHz top's
  -52.5 ps at the tree stage on the ``op_valid`` enables, recovered after routing. Neither
  was changed in this release.
