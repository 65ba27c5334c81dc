======================
Nonius-MXE release 1.5
======================

Release 1.5 keeps release 1.4's RTL, testbench, outline, pins, spares, supply grid and
partition netlist in both grades, and removes hold buffers at their causes in the clock
schedule and the partition's input budgets. In release 1.4 a tenth of the 1.0 GHz block's
cells and an eighth of the 1.2 GHz block's were hold buffers. The causes were read from
release 1.4's final netlists with ``scripts/hold_causes.py``, which follows every chain of
hold buffers to the pin that it ends on.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Change
     - Why
     - Review row
   * - SRAM clocks ahead of their launch registers
     - The SRAM views hold every input 50 ps at every corner, and 1,406 of the partition's
       2,585 hold buffers stood on the macros' inputs. Each macro's clock gate now takes its
       clock higher up the tree, so that the macro is clocked at least 20 ps before the
       earliest register that launches into it at FF. The partition's final stage checks
       the schedule.
     -
   * - Partition input figures per grade
     - The operands and drain requests had 0 ps of hold at the partition's mean, which
       left out the driving top register's clock-to-output. Each grade now states the
       earliest change of each group, derived from release 1.4's flat terms (17 and 26 ps
       at 1.0 GHz, 12 and 13 ps at 1.2 GHz), and flat timing at FF proves them.
     - G2
   * - Scan chains ordered by the tree
     - Consecutive flops of a chain sat on clock branches far apart (579 and 1,307
       buffers on scan inputs in the partitions, 629 and 1,330 at the tops). After the tree,
       each chain is stitched again by leaf buffer, in bands of clock arrival, latest
       first. Membership, lengths, ends and scan ports are unchanged, and the scan shift
       simulations pass on the new order.
     -
   * - S1 one buffer ahead, below its gates
     - ``op_data`` into S1 took 2,080 buffers at the 1.0 GHz top, two a bit. S1's four
       column gates, one size up, now drive their leaf buffers themselves, which brings S1
       one buffer ahead of the mean and leaves the gates' clock, and with it the
       ``op_valid`` enable, where it was. One cell a bit stays.
     - G1, G3, G5
   * - Hold-cause, clock tree and power reports
     - ``make hold-causes``, ``make clock-report`` and ``make power-groups`` write the cause
       table, the tree figures and the power by group of cells for each level and grade,
       and run in each grade's sign-off.
     -
   * - Placed-utilization bounds from the plan
     - 56% at 1.0 GHz and 58% at 1.2 GHz, from the plan's 52% at the start and the repairs
       that it expects, in place of release 1.4's 58% and 60%.
     -
   * - Faster CI, shared drop procedures
     - The top's function checks run beside the rest of ``make ci``. The two drop analyses
       of the top share one file of procedures.
     -

The flow's hand-off comparison of resolved constraints now takes two figures within two
single-precision steps of the timer as equal. In R25 the 1.2 GHz top's resolved file timed
17 scan inputs 0.001 ps away from the mode files at TT, which the exact comparison failed.

Sign-off state
==============

Run R26, a clean ``make signoff`` with ``--record``, gave SIGNOFF PASS at all four
configurations, and the hand-off and the project's scripts of both grades passed. Its run
record gives the cause tables, tree figures and power by group of both grades against
release 1.4. Run R27, ``make signoff`` with the release bars from a fresh clone of the
release commit ``63cd449``, gave SIGNOFF PASS at all four configurations with R26's
layouts, byte for byte, and its record check held every figure. Both grades start at
51.98% of the frozen core.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure (R26), release 1.4 (R23) in brackets
     - ``mxe_part``
     - ``mxe_top``
     - ``mxe_part_1g2``
     - ``mxe_top_1g2``
   * - Hold buffers
     - 718 (2,585)
     - 1,696 (2,902)
     - 722 (3,525)
     - 2,376 (3,712)
   * - Hold-buffer target, half of release 1.4's
     - 1,292, met
     - 1,451, missed
     - 1,762, met
     - 1,856, missed
   * - Setup slack at SS, against the floor
     - +46.0 ps (+41.5), floor +36.5
     - +53.6 ps (+34.3), floor +29.3
     - +23.2 ps (+22.9), floor +17.9
     - +23.6 ps (+16.8), floor +3.7
   * - Hold slack at FF
     - +8.9 ps (+7.1)
     - +8.0 ps (+6.8)
     - +8.8 ps (+8.1)
     - +7.7 ps (+6.8)
   * - Power at TT on the workload
     - 33.73 mW (33.75)
     - 283.87 mW (284.40)
     - 41.15 mW (41.12)
     - 346.99 mW (347.22)
   * - Placed cells
     - 25,239 (27,160)
     - 20,480 (22,288)
     - 28,331 (30,796)
     - 22,479 (24,682)

Known limitations
=================

- The top's hold buffers miss half of release 1.4's in both grades (1,696 against 1,451,
  2,376 against 1,856). At least one delay cell per ``op_data`` bit stays at S1 (1,568 and 1,684 on its 1,040 bits), since the sign-off
  holds S1 within 5% of the period of the mean and its gates' clock cannot move for the
  ``op_valid`` enable at 1.2 GHz. At 1.2 GHz the step from S1 to S2 took 516 more. Three
  other schedules were tried and are in the run record of R25. The rows are in
  ``tb/pending``.
- The 1.2 GHz partition's power is 0.03 mW (0.08%) above release 1.4's: its registers'
  switching rose with the longer scan links on their outputs and its repair added LVT
  buffers, against 0.08 mW saved in hold buffers. A scan order by nearest flop lowered
  the wire but moved the 1.0 GHz partition's setup to +26.9 ps in the flow and the
  1.2 GHz top's hold buffers to 3,378, and was not kept. Two more attempts after the
  release (run R28) missed too: setup repair that spent slack on power met the figure in
  the partition (40.98 mW), but the 1.2 GHz top, synthesized again against the new view,
  fell to +3.4 ps against its +3.7 ps floor; input buffers kept at their size for hold
  repair read 41.17 mW. The row is in ``tb/pending``.
- The top's synthesized netlists are not byte for byte release 1.4's, because the top is
  synthesized against its partition's timing view and the partition's clock schedule
  changed that view. The partition's synthesized netlist is release 1.4's in both
  grades. The row is in ``tb/pending``.
- The 1.2 GHz top's setup at the tree stage is still -52.5 ps, on ``op_valid`` into the S1
  gates' enables, and repair after routing recovers it to +19.3 ps in the flow. Gates
  moved to their subtrees' leaves after the release (run R28) took the tree stage to
  -19.7 ps but moved the loss to the step from S1 into S2, or, with S1 kept, gave the gain
  back to the enable's wires, and broke the clock pin slew limit; the margin is set by
  the enable's 450 ps input delay, and removing it needs an RTL change.
- The SRAMs have a typical timing view and no layout in the kit, so every figure through
  an SRAM, the power and the IR drops are estimates.
- The ``done_first`` mutant of release 1.3 still survives. The mutant bars pass.
- CI passed in 23.4 minutes from a fresh clone of ``144de7e``, all of it beside run
  R26, against its aim of 20 minutes, with the top's function checks now beside the rest.
  Timed with only one eight-thread layout beside its last three minutes (run R28, at
  ``2cd08b7``), it passed in 7.8 minutes, and with nothing beside it (at ``bf2f50d``) in
  7.7 minutes.
