========================
Nonius-MXE release 1.5.2
========================

Release 1.5.2 mends the top's configuration and status crossings, which took a request
held across the destination's reset, and lays the top out again in both grades, with S1's
clock gates in LVT in the 1.2 GHz grade and a hold ECO on the routed top. The
partitions' RTL, netlists, layouts and views are release 1.5's, byte for byte, so a chip
keeps their views. The top's netlist, layout, views and hand-off change, and its outline,
pins, spares and supply grid stay.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Change
     - Why
     - Review row
   * - ``u_cfg`` and ``u_status`` reset the destination's previous-request register to 1
     - With 0, a destination took a request that its source had held high across the
       destination's reset, with data loaded before it. After a core reset the core
       applied the CTRL value from before the reset: a count written during the reset
       stayed pending while the engine ran with the old one, so a multi-block tile block
       was checked and drained as one-block tiles whose checksums agree, and an ENABLE of
       0 written during the reset let ``op_ready`` rise. After a ring reset STATUS showed
       the core's report from before it. Every crossing now drops such a request, as the
       partition's two crossings already did, and the next transfer carries the value as
       it stands.
     - R2
   * - The partitions balanced no later than the top's registers
     - The top synthesized from the new RTL placed and built its tree differently, and the
       tree stage's balance, which aimed within half a delay stage of the top's registers
       on either side, stopped with the partitions 9.6 ps late at 1.0 GHz. Their operand
       inputs then took 508 hold cells. The balance now stops with the partitions early by
       less than one stage.
     - G2
   * - S1 gate tolerance of 5 ps at 1.0 GHz
     - Three of the 1.0 GHz top's S1 gates came 6 to 9 ps after the earliest, inside the
       10 ps tolerance, and 440 of their ``op_data`` bits took two delay cells. The
       1.0 GHz grade, which has setup to spare, now feeds a gate that misses its aim by
       more than 5 ps. The 1.2 GHz grade keeps 10 ps.
     - G1
   * - S1's four column gates in LVT in the 1.2 GHz grade
     - The tree builder chose the gates' flavour for its own balance and, in the top laid
       out from the new RTL, left columns 1 and 3 RVT, whose enable setup at SS is about
       20 ps longer than LVT's. The ``op_valid`` enable is the 1.2 GHz grade's shortest top
       path, and flat setup fell to +4.7 ps, under the grade's floor of +5.5 ps. The tree
       stage now makes all four gates LVT in that grade. The 1.0 GHz grade keeps the tree
       builder's flavours, since its enables have over 150 ps at SS and LVT gates there
       took 1,497 hold buffers against its target of 1,451.
     - G5
   * - A hold ECO on the routed top, before fill
     - With LVT gates, two drain paths between differently gated branches read +4.96 ps of
       hold at FF in the flow and -0.23 ps at sign-off, whose extraction (OpenRCX) reads
       some clock nets heavier. The ECO stage times the routed top on OpenRCX's
       extraction and gives each end under 1.0 ps of hold there its hold cells. It added
       seven cells to the 1.2 GHz top and none to the 1.0 GHz top.
     -
   * - Flat timing held to each grade's floor
     - Flat timing failed only on negative slack. It now also fails at SS under the
       grade's flat floor, +24.0 ps at 1.0 GHz and +5.5 ps at 1.2 GHz, and its self-test
       shows a positive slack under the floor failing.
     -
   * - Documents
     - The interface and specification state the crossings' reset rule, the length of a
       transfer, the configuration order after a disable, the result stream's hold of an
       offered beat, the meaning of idle, the age of STATUS, the tile boundary after a core
       reset, ``ring_clk`` stopped in ``func``, ``func`` at a 100 MHz ``clk``, the injection
       copy at the first beat's edge, and ``rst_n`` timed with 300 ps and ``ring_rst_n``
       with 4 ns at the partition.
     -

Sign-off state
==============

Run R38, ``make signoff`` with ``--record`` in a fresh clone of ``e62627b``, gave SIGNOFF
PASS at all four configurations, and the hand-off and the project's scripts of both grades
passed. The partitions are release 1.5's and the 1.0 GHz top R33's, byte for byte. The
release bars (``make signoff`` with ``--release`` from a fresh clone of the release commit)
have not been run for this release. The figures are R38's, with release 1.5.1's (R30) in
brackets.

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
     - 1,356 (1,416)
     - 722 (722)
     - 1,764 (1,948)
   * - Hold-buffer target, half of release 1.4's
     - 1,292, met
     - 1,451, met
     - 1,762, met
     - 1,856, met
   * - Setup slack at SS, against the floor
     - +46.0 ps, floor +36.5
     - +45.8 ps (+58.2), floor +29.3
     - +23.2 ps, floor +17.9
     - +17.9 ps (+24.8), floor +3.7
   * - Hold slack at FF
     - +8.9 ps
     - +1.2 ps (+2.5)
     - +8.8 ps
     - +1.4 ps (+0.8)
   * - Power at TT on the workload (release 1.4)
     - 33.73 mW (33.75)
     - 284.34 mW (284.40)
     - 41.15 mW (41.12)
     - 346.95 mW (347.22)
   * - Placed cells
     - 25,239
     - 21,677 (20,451)
     - 28,331
     - 22,047 (21,912)

Flat timing across both levels gives +38.0 ps of setup at SS and +2.1 ps of hold at FF
at 1.0 GHz (floor +24.0 ps), and +9.4 ps and +2.1 ps at 1.2 GHz (floor +5.5 ps; R30:
+16.6 ps and +2.3 ps).

Known limitations
=================

- The 1.2 GHz top's worst setup path is the ``op_valid`` enable of S1's column 3 gate
  (+17.9 ps at SS), which the 450 ps input delay bounds (review G5). Flat, the worst path
  at SS is a step from S1 into S2 of column 1 (+9.4 ps), 3.8 ps under release 1.4's
  +13.2 ps.
- The least hold at FF is a path between the top's own registers (+1.2 ps at 1.0 GHz,
  +1.4 ps at 1.2 GHz, with the 8 ps of uncertainty counted).
- The 1.0 GHz top's power is 0.06 mW under release 1.4's, 0.44 mW over release 1.5.1's,
  with 1,226 more placed cells from the repairs of its new netlist.
- The top bench's twelve runs took 57 s (1.0 GHz) and 52 s (1.2 GHz) together in the
  sign-off command's simulator, over the 40 s that it asks for.
- Release 1.5's other limitations stand: the 1.2 GHz partition's power (0.03 mW over
  release 1.4 after four attempts), the top's synthesized netlists, which follow the
  partition's view and now the RTL, and the estimates through the SRAMs' typical-only
  views (*Nonius-MXE release 1.5*).
- The release bars have not been run (see Sign-off state).
