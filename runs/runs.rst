Runs
====

One row a run and level. Timing is at SS (setup) and at the corner named for
hold; ``-`` means the stage was not reached or the run made no layout.
``signoff.csv`` holds the figures that the record check compares against.
Release 1.2's figures (R12 for its base, R13 for its ECO) are in that file at
``5225296``, release 1.1's (R10, repeated by R11) at ``dae272f`` and release 1.3's (R16) at ``6957dfb``.
Release 1.4's figures are R20's, with R22's for ``mxe_top_1g2``, and are in that file at
``93090d7``. Release 1.5's are R26's, release 1.5.1's R30's (at ``c030559``) and release
1.5.2's R38's (R33's before the 1.2 GHz top was laid out again).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - ``7384c85``
     - ``mxe_part``
     - global route
     - +56.6
     - 0
     - +20.5 (SS, ideal clocks)
     - not read
     - -
     - 3,879
     - ``r1_first_placement.rst``
   * - R1
     - ``7384c85``
     - ``mxe_top``
     - global route
     - -346.0
     - -201.8
     - -5.2 (SS, ideal clocks)
     - not read
     - -
     - 3,843
     - ``r1_first_placement.rst``
   * - R2
     - ``fa6a12e``
     - ``mxe_part``
     - GDS, whole sign-off run
     - +41.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 4,091
     - ``r2_partition_signoff.rst``
   * - R3
     - ``aa2733a``
     - ``mxe_top``
     - GDS, flat timing
     - +69.9
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 4,074
     - ``r3_top_route.rst``
   * - R4
     - ``00f7a71``
     - ``mxe_part``
     - SIGNOFF PASS
     - +41.6
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 4,091
     - ``r4_partition_signoff_pass.rst``
   * - R5
     - ``2a3f11f``
     - ``mxe_top``
     - SIGNOFF OPEN (IR drop)
     - +13.8
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 4,133
     - ``r5_top_signoff.rst``
   * - R6
     - ``664a239``
     - both
     - make signoff from a fresh clone: PASS (``mxe_part``), OPEN (``mxe_top``, IR drop)
     - flat +3.4
     - 0
     - flat +8.6 (FF)
     - 0
     - 0
     - -
     - ``r6_make_signoff_fresh.rst``
   * - R7
     - ``0cb59fe``
     - ``mxe_part``
     - GDS, whole sign-off run (record only failed)
     - +42.4
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 4,115
     - ``r7_closure.rst``
   * - R7
     - ``0cb59fe``
     - ``mxe_top``
     - GDS, whole sign-off run (record and levels only failed), flat timing
     - +43.9 (flat +25.5)
     - 0
     - +7.5 (FF; flat +8.1)
     - 0
     - 0
     - 3,856
     - ``r7_closure.rst``
   * - R8
     - ``da2ae12``
     - both
     - make signoff from a fresh clone: SIGNOFF PASS at both levels
     - +42.4, +43.9 (flat +25.5)
     - 0
     - +8.7, +7.5 (FF; flat +8.1)
     - 0
     - 0
     - 4,115, 3,856
     - ``r8_make_signoff_pass.rst``
   * - R9
     - ``d2dd0b2``
     - both
     - release 1.0: make signoff from a fresh clone and ``--release``, SIGNOFF PASS at both levels
     - +42.4, +43.9 (flat +25.5)
     - 0
     - +8.7, +7.5 (FF; flat +8.1)
     - 0
     - 0
     - 4,115, 3,856
     - ``r9_release.rst``
   * - R10
     - ``774ce18``
     - both
     - make signoff with ``--record``, SIGNOFF PASS at both levels; scan enable timed in ``shift``, top rebuilt
     - +42.4, +33.0 (flat, every path, +9.6)
     - 0
     - +8.7, +7.5 (FF; flat +8.1)
     - 0
     - 0
     - 4,115, 3,849
     - ``r10_record.rst``
   * - R11
     - ``dae272f``
     - both
     - release 1.1: make signoff from a fresh clone and ``--release``, SIGNOFF PASS at both levels
     - +42.4, +33.0 (flat, every path, +9.6)
     - 0
     - +8.7, +7.5 (FF; flat +8.1)
     - 0
     - 0
     - 4,115, 3,849
     - ``r11_release.rst``
   * - R12
     - ``a37f2ed``
     - both
     - base of release 1.2 with spare cells, sign-off with ``--record``, SIGNOFF PASS at both levels
     - +27.5, +86.4
     - 0
     - +8.5, +6.9 (FF)
     - 0
     - 0
     - 4,138, 3,906
     - ``r12_base.rst``
   * - R13
     - ``0a36945``
     - both
     - ECO of release 1.2 on the R12 base, sign-off with ``--record``, SIGNOFF PASS at ``mxe_part_eco`` and ``mxe_top_eco``, hand-off and scripts
     - +27.5, +86.4 (flat, every path, +22.9)
     - 0
     - +8.5, +6.9 (FF; flat +8.1)
     - 0
     - 0
     - 4,138, 3,906
     - ``r13_eco.rst``
   * - R14
     - ``5225296``
     - both
     - release 1.2: make signoff with ``--release`` from a fresh clone, base hashes reproduced, SIGNOFF PASS at ``mxe_part_eco`` and ``mxe_top_eco``
     - +27.5, +86.4 (flat, every path, +22.9)
     - 0
     - +8.5, +6.9 (FF; flat +8.1)
     - 0
     - 0
     - 4,138, 3,906
     - ``r14_release.rst``
   * - R15
     - ``e3b9466`` and its benches
     - both
     - every bench run on the RTL at 1.0 and 0.833 ns; the directed LAST runs on 1.1's rule
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r15_bench_periods.rst``
   * - R16
     - ``cc88df7``
     - both
     - release 1.3 re-spin with pins by script, make signoff with ``--record``, SIGNOFF PASS at both levels, hand-off and scripts
     - +41.5, +32.2 (flat, every path, +26.2)
     - 0
     - +7.1, +7.4 (FF; flat +8.0)
     - 0
     - 0
     - 4,187, 3,770
     - ``r16_respin.rst``
   * - R17
     - ``6957dfb``
     - both
     - release 1.3: make signoff from a fresh clone with ``--release``, SIGNOFF PASS at both levels, layouts equal to R16's
     - +41.5, +32.2 (flat, every path, +26.2)
     - 0
     - +7.1, +7.4 (FF; flat +8.0)
     - 0
     - 0
     - 4,187, 3,770
     - ``r17_release.rst``
   * - R18
     - ``dca5af8`` to ``22e76e9``
     - ``mxe_part_1g2``, ``mxe_top_1g2``
     - first 1.2 GHz build on release 1.3's grid, whole sign-off runs: every check passed but ``record`` (and the top's ``levels``); top IR 2.19%
     - +22.9, +8.9
     - 0
     - +8.1, +6.9 (FF)
     - 0
     - 0
     - 4,542, 4,292
     - ``r18_first_1g2_build.rst``
   * - R19
     - ``b69bf8f``
     - top floorplan
     - static drop estimated on the floorplan at the 1.2 GHz power; a second M8 strap of each net, top 2.16% to 1.72%
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r19_grid_for_1g2.rst``
   * - R20
     - ``b69bf8f``, ``765b860``
     - both grades
     - make signoff with ``--record`` from a fresh clone, SIGNOFF PASS at all four configurations, hand-off and scripts of both grades (the 1.2 GHz grade's after ``765b860``)
     - +41.5, +34.3 (flat +29.0); 1.2 GHz +22.9, +8.7 (flat +10.5)
     - 0
     - +7.1, +6.8 (flat +8.1); 1.2 GHz +8.1, +7.9 (flat +4.2) (FF)
     - 0
     - 0
     - 4,187, 3,773; 1.2 GHz 4,542, 4,232
     - ``r20_record.rst``
   * - R21
     - ``0b4349d``
     - both grades
     - make signoff with ``--release`` from a fresh clone on a new machine, SIGNOFF PASS at all four configurations with R20's figures; ``tb/pending`` row on the ring-node spares open
     - +41.5, +34.3 (flat +29.0); 1.2 GHz +22.9, +8.7 (flat +10.5)
     - 0
     - +7.1, +6.8 (flat +8.1); 1.2 GHz +8.1, +7.9 (flat +4.2) (FF)
     - 0
     - 0
     - 4,187, 3,773; 1.2 GHz 4,542, 4,232
     - ``r21_release.rst``
   * - R22
     - ``93090d7``
     - ``mxe_top_1g2``
     - ring-node spares at the 1.0 GHz grade's fixed centre; the 1.2 GHz top rebuilt from placement, SIGNOFF PASS with ``--record``, hand-off and scripts passed
     - +16.8 (flat +13.2)
     - 0
     - +6.8 (flat +8.1) (FF)
     - 0
     - 0
     - 4,009
     - ``r22_shared_spares.rst``
   * - R23
     - ``93090d7``
     - both grades
     - release 1.4: make signoff with ``--release`` from a fresh clone beside the lock, SIGNOFF PASS at all four configurations (``lock`` and ``record`` passed), hand-off and scripts of both grades passed
     - +41.5, +34.3 (flat +29.0); 1.2 GHz +22.9, +16.8 (flat +13.2)
     - 0
     - +7.1, +6.8 (flat +8.1); 1.2 GHz +8.1, +6.8 (flat +8.1) (FF)
     - 0
     - 0
     - 4,187, 3,773; 1.2 GHz 4,542, 4,009
     - ``r23_release.rst``
   * - R24
     - ``9ee27a0``
     - both grades
     - make signoff with ``--record`` from a fresh clone, SIGNOFF PASS at all four configurations; ``runs/signoff.csv`` unchanged
     - as R23
     - 0
     - as R23
     - 0
     - 0
     - as R23
     - ``r24_record.rst``
   * - R25
     - ``5fdc461``
     - both grades
     - release 1.5's clock schedule: make signoff with ``--record``, SIGNOFF PASS at all four configurations and the 1.0 GHz grade's hand-off and scripts, then stopped at the 1.2 GHz grade's hand-off comparison (17 figures one single-precision step apart)
     - +46.0, +53.6 (flat +40.4); 1.2 GHz +23.2, +23.6
     - 0
     - +8.9, +8.0 (flat +8.2); 1.2 GHz +8.8, +7.7 (FF)
     - 0
     - 0
     - 4,030, 3,628; 1.2 GHz 4,344, 3,823
     - ``r25_record.rst``
   * - R26
     - ``144de7e``
     - both grades
     - release 1.5: make signoff with ``--record``, SIGNOFF PASS at all four configurations, hand-off and scripts of both grades passed
     - as R25
     - 0
     - as R25
     - 0
     - 0
     - as R25
     - ``r26_record.rst``
   * - R27
     - ``63cd449``
     - both grades
     - release 1.5: make signoff with ``--release`` from a fresh clone beside the lock, SIGNOFF PASS at all four configurations (``lock`` and ``record`` passed), final DEFs equal to R26's
     - as R26
     - 0
     - as R26
     - 0
     - 0
     - as R26
     - ``r27_release.rst``

   * - R28
     - ``2cd08b7`` with a patch each
     - ``mxe_part_1g2``, ``mxe_part`` and ``mxe_top_1g2`` as named
     - three attempts at the 1.2 GHz partition's power, read with ``--only timing,power``, none kept: nearest leaf within each band (41.17 mW; ``mxe_part`` +34.9 ps), slack spent on power (40.98 mW; ``mxe_top_1g2`` then +3.4 ps), input buffers kept (41.17 mW); the 1.2 GHz top's S1 gates at their leaves (tree stage -19.7 and -45.9 ps against -52.5, clock pin slew over its limit); CI in 7.8 minutes
     - +26.9, +23.1, +23.6 (``mxe_part_1g2``)
     - 0
     - +7.9, +8.5, +8.8 (FF)
     - 0
     - \-
     - 4,405, 4,314, 4,400 (flow)
     - ``r28_record.rst``
   * - R29
     - ``74852f3`` with patches, then ``2e375a4``
     - ``mxe_top`` and ``mxe_top_1g2`` in scratch build folders
     - the top's hold buffers: S1's columns 0 and 1 of the 1.0 GHz top 12 to 15 ps late once routed; seven forms of gate move at the tree stage and two of hold repair; kept: S1's gates aligned on global routes and the top's own paths repaired on routed wires, 1,416 and 1,948 hold buffers, read with ``--only timing,power,clocks``; the 1.2 GHz partition's slack spent on power beyond 20 ps (top 2,953 hold buffers, not kept)
     - +58.2, +24.8
     - 0
     - +2.5, +0.8 (FF)
     - 0
     - \-
     - 3,685, 3,845 (flow)
     - ``r29_record.rst``
   * - R30
     - ``2e375a4``
     - both grades
     - release 1.5.1: make signoff with ``--record``, SIGNOFF PASS at all four configurations, hand-off and scripts of both grades passed; partitions as R26
     - +58.2 (``mxe_top``), +24.8 (``mxe_top_1g2``)
     - 0
     - +2.5, +0.8 (FF)
     - 0
     - 0
     - 3,640, 3,800 (tops)
     - ``r30_record.rst``
   * - R31
     - ``c030559``
     - both grades
     - release 1.5.1: make signoff with ``--release`` from a fresh clone beside the lock, SIGNOFF PASS at all four configurations (``lock`` and ``record`` passed), final DEFs equal to R30's; CI beside it in 9.0 minutes
     - as R30
     - 0
     - as R30
     - 0
     - 0
     - as R30
     - ``r31_release.rst``
   * - R32
     - ``030d991``, ``bdf14e5``
     - ``mxe_top``, ``mxe_top_1g2``
     - the tops laid out again from the mended crossings: at 1.0 GHz 1,886 hold buffers (508 on the partitions' operand inputs, with the balance 9.6 ps late), 1,645 with the partitions balanced no later than the top, 1,356 with a 5 ps S1 gate tolerance; at 1.2 GHz 1,877, and a 5 ps tolerance cost setup (not kept)
     - +36.5, +9.3 (flow)
     - 0
     - +2.1, +2.3 (flow, FF)
     - 0
     - \-
     - as R33 (flow)
     - ``r32_record.rst``
   * - R33
     - ``bdf14e5``
     - both grades
     - release 1.5.2: make signoff with ``--record``, SIGNOFF PASS at all four configurations, hand-off and scripts of both grades passed; partitions as R26
     - +45.8 (``mxe_top``), +7.9 (``mxe_top_1g2``)
     - 0
     - +1.2, +0.5 (FF)
     - 0
     - 0
     - 3,758, 3,825 (tops)
     - ``r33_record.rst``
   * - R34
     - ``b588d0d``
     - ``mxe_top_1g2``
     - S1's gates in LVT at 1.2 GHz: 1,757 hold buffers (target 1,856 met), but sign-off failed hold at FF by 0.24 ps on two drain endpoints; reverted in ``093d0eb``, not kept
     - +9.4 (flow)
     - 0
     - -0.24 (FF, sign-off)
     - 0
     - not read
     - \-
     - ``r34_record.rst``
   * - R35
     - ``c030559``
     - ``mxe_top_1g2``
     - R30's 1.2 GHz top built again for comparison (final DEF R30's byte for byte), and R30's and R33's S1 enables read flat: the tree builder had left R33's gates of columns 1 and 3 RVT
     - +24.8 (sign-off ``slack`` only)
     - 0
     - +0.8 (FF, sign-off)
     - 0
     - not read
     - \-
     - ``r35_record.rst``
   * - R36
     - scratch, from ``422818f``
     - ``mxe_top_1g2``
     - S1's gates in LVT and the top's own paths repaired to 4 ps after routing: 1,793 hold buffers, sign-off hold at FF still -0.23 ps on the drain ends of R34 (not kept)
     - +9.3 (flow)
     - 0
     - -0.23 (FF, sign-off)
     - 0
     - not read
     - \-
     - ``r35_record.rst``
   * - R37
     - scratch, ``GATE_FLAVOUR=L``
     - ``mxe_top``
     - S1's gates in LVT at 1.0 GHz: 1,497 hold buffers against the target of 1,451, power 284.31 mW (not kept)
     - +73.8 (sign-off ``slack``)
     - 0
     - +1.6 (FF, sign-off)
     - 0
     - not read
     - \-
     - ``r35_record.rst``
   * - R38
     - ``e62627b``
     - both grades
     - release 1.5.2 recorded again: make signoff with ``--record`` in a fresh clone, SIGNOFF PASS at all four configurations, hand-off and scripts of both grades passed; partitions as R26, 1.0 GHz top as R33, 1.2 GHz top with LVT S1 gates and seven ECO hold cells
     - +45.8 (``mxe_top``), +17.9 (``mxe_top_1g2``)
     - 0
     - +1.2, +1.4 (FF)
     - 0
     - 0
     - 3,758, 3,798 (tops)
     - ``r38_record.rst``
