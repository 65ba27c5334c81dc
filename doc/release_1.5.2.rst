========================
Nonius-MXE release 1.5.2
========================

Release 1.5.2 mends the top's configuration and status crossings, which took a request
held across the destination's reset, and lays the top out again in both grades. The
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

Run R33, ``make signoff`` with ``--record`` at ``bdf14e5``, gave SIGNOFF PASS at all four
configurations, and the hand-off and the project's scripts of both grades passed. The
release bars (``make signoff`` with ``--release`` from a fresh clone of the release commit)
have not been run for this release. The figures are R33's, with release 1.5.1's (R30) in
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
     - 1,877 (1,948)
   * - Hold-buffer target, half of release 1.4's
     - 1,292, met
     - 1,451, met
     - 1,762, met
     - 1,856, missed
   * - Setup slack at SS, against the floor
     - +46.0 ps, floor +36.5
     - +45.8 ps (+58.2), floor +29.3
     - +23.2 ps, floor +17.9
     - +7.9 ps (+24.8), floor +3.7
   * - Hold slack at FF
     - +8.9 ps
     - +1.2 ps (+2.5)
     - +8.8 ps
     - +0.5 ps (+0.8)
   * - Power at TT on the workload (release 1.4)
     - 33.73 mW (33.75)
     - 284.34 mW (284.40)
     - 41.15 mW (41.12)
     - 347.04 mW (347.22)
   * - Placed cells
     - 25,239
     - 21,677 (20,451)
     - 28,331
     - 22,350 (21,912)

Flat timing across both levels gives +38.0 ps of setup at SS and +2.1 ps of hold at FF
at 1.0 GHz, and +4.7 ps of setup, under its floor of +5.5 ps, and +2.3 ps of hold at
1.2 GHz (R30: +16.6 ps and +2.3 ps).

Known limitations
=================

- The 1.2 GHz top's hold buffers miss half of release 1.4's (1,877 against 1,856). S1's
  gates of columns 0, 1 and 3 come 4 to 8 ps after column 2's, 747 of the 1,040
  ``op_data`` bits take two delay cells, and the gates cannot come earlier for the
  ``op_valid`` enable (review G5). A 5 ps gate tolerance cost setup there (R32). LVT
  gates met the target with 1,757 hold buffers (R34), but sign-off then failed hold at FF
  by 0.24 ps on two drain endpoints, and they were reverted. The row is in
  ``tb/pending``.
- The 1.2 GHz top's setup fell from +24.8 to +7.9 ps, on the ``op_valid`` enable of S1's
  column 0 gate, still above its floor of +3.7 ps. Flat, the enable of column 3's gate
  reads +4.7 ps, 0.8 ps under the flat floor of +5.5 ps. That gate is RVT, and R34's LVT
  gates were reverted before their flat figure was read. The row is in ``tb/pending``.
- The least hold at FF is a path between the top's own registers (+1.2 ps at 1.0 GHz,
  +0.5 ps at 1.2 GHz, with the 8 ps of uncertainty counted).
- The 1.0 GHz top's power is 0.06 mW under release 1.4's, 0.44 mW over release 1.5.1's,
  with 1,226 more placed cells from the repairs of its new netlist.
- The top bench's twelve runs took 63 s together in the sign-off command's simulator, over
  the 40 s that it asks for.
- Release 1.5's other limitations stand: the 1.2 GHz partition's power (0.03 mW over
  release 1.4 after four attempts), the top's synthesized netlists, which follow the
  partition's view and now the RTL, and the estimates through the SRAMs' typical-only
  views (*Nonius-MXE release 1.5*).
- The release bars have not been run (see Sign-off state).
