R32: the tops laid out again from the mended crossings
======================================================

The top's configuration and status crossings now drop a request that is high across the
destination's reset (``PREV_RESET`` 1, commit ``030d991``). The change is two reset values
in the top, but synthesis is timing-driven and the top's netlist came out different
throughout: 12,620 cells against 12,592, 59,201.9 um2 against 59,200.3, and 82,541 lines
of ``diff``. The partitions' RTL did not change, and both partitions were rebuilt byte for
byte R30's (final DEFs ``dbf815f289fb8bf8…`` and ``e5215a7c0d101e5d…``).

R32 laid out both tops with ``make top`` at eight threads on a new machine, and, for the
comparison, the 1.0 GHz top of release 1.5.1 (``409b751``) in a scratch worktree, whose
final DEF was R30's byte for byte (``9b74d0add2efe306…``). Hold buffers are
``scripts/hold_causes.py`` on the final netlists, and the per-column counts come from
``r32/op_data_cells.py``. Slacks here are the flow's own final report.

First layout
------------

The 1.2 GHz top took 1,877 hold buffers (R30: 1,948), with 1,804 on ``op_data`` and 4 on
the step from S1 into S2 (R30: 137). The 1.0 GHz top took 1,886 (R30: 1,416), against a
target of 1,451:

.. list-table::
   :header-rows: 1

   * - 1.0 GHz top, hold buffers by cause
     - R30 (release 1.5.1)
     - R32, first layout
   * - ``op_data`` into S1
     - 1,349
     - 1,298
   * - partitions' operand inputs (``opr_*``)
     - 0
     - 508
   * - partitions' drain-request inputs (``drn_*``)
     - 37
     - 42
   * - everything else
     - 30
     - 38
   * - total
     - 1,416
     - 1,886

The tree stage's balance had stopped on the other side of zero. It puts delay stages at
the head of the early side until the partitions' registers are within half a stage of the
top's at FF, and a ``BUFx4`` stage moves them about 20 ps:

::

  R30: clock: delay stage 1 on the partition side, partitions later than the top by 11.7 ps at FF
       clock: delay stage 2 on the register side, partitions later than the top by -7.8 ps at FF
  R32: clock: delay stage 1 on the register side, partitions later than the top by -10.8 ps at FF
       clock: delay stage 2 on the partition side, partitions later than the top by 9.6 ps at FF

With the partitions 9.6 ps late, the operand paths from S2 into them missed hold by a few
picoseconds each, one cell a pin. Their outputs into the south strip took no cell at
either offset.

Balance no later than the top
-----------------------------

The balance now stops only with the partitions no later than the top's registers and
less than a stage before them (commit ``bdf14e5``). The 1.0 GHz top stopped after its
first stage at -10.8 ps, and its operand inputs took no cell. The 1.2 GHz top stops at
-4.7 ps as before, and its tree stage wrote the same netlist. The 1.0 GHz top then took
1,645, of which 1,484 on ``op_data``:

::

  clock: u_input.gen_column[0].u_gate.u_icg at 228.0 ps at FF, its registers 6.3 ps after their aim, stays
  clock: u_input.gen_column[1].u_gate.u_icg at 221.6 ps at FF, its registers 0.0 ps after their aim, stays
  clock: u_input.gen_column[2].u_gate.u_icg at 226.5 ps at FF, its registers 6.9 ps after their aim, stays
  clock: u_input.gen_column[3].u_gate.u_icg at 232.5 ps at FF, its registers 9.4 ps after their aim, stays

Three of S1's gates missed their aim by 6 to 9 ps, inside the 10 ps tolerance, so none was
fed, and 440 of those columns' bits took two cells (column 0: 232, column 2: 8,
column 3: 200).

Gate tolerance of 5 ps at 1.0 GHz
---------------------------------

The tolerance is now a setting of the tree stage, ``GATE_TOLERANCE``, 5 ps in the 1.0 GHz
grade and 10 ps in the 1.2 GHz grade. At 1.0 GHz the three gates were fed:

::

  clock: u_input.gen_column[0].u_gate.u_icg from 228.0 to 222.1 ps at FF by clk_gate_feed_1 {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R 1.0} from clknet_5_0__f_clk, 144 trials, aimed at 221.7 ps
  clock: u_input.gen_column[2].u_gate.u_icg from 226.5 to 220.8 ps at FF by clk_gate_feed_2 {BUFx16f_ASAP7_75t_R BUFx6f_ASAP7_75t_R 0.75} from clknet_6_1__f_clk, 144 trials, aimed at 219.6 ps
  clock: u_input.gen_column[3].u_gate.u_icg from 232.5 to 227.2 ps at FF by clk_gate_feed_3 {BUFx16f_ASAP7_75t_R BUFx6f_ASAP7_75t_R 0.5} from clknet_6_1__f_clk, 144 trials, aimed at 223.0 ps

.. list-table::
   :header-rows: 1

   * - 1.0 GHz top
     - R30
     - first layout
     - balance
     - balance and 5 ps
   * - hold buffers
     - 1,416
     - 1,886
     - 1,645
     - 1,356
   * - on ``op_data``
     - 1,349
     - 1,298
     - 1,484
     - 1,280
   * - ``op_data`` bits with two cells (columns 0 to 3)
     - 37, 256, 0, 0
     - not counted
     - 232, 0, 8, 200
     - 0, 68, 0, 156
   * - partitions' inputs (``opr``, ``drn``)
     - 0, 37
     - 508, 42
     - 0, 35
     - 0, 35
   * - flow setup and hold (ps)
     - not read
     - +19.1, +5.8
     - +52.8, +5.7
     - +36.5, +2.1

A tolerance of 3 ps fed the same three gates in the same way, and that run was stopped at
the tree stage. At 1.2 GHz a tolerance of 5 ps fed columns 0 and 3, and the ``op_valid`` path
into column 3's gate enable fell to -89 ps at the tree stage. The final stage's report gave
+5.2 ps of setup (+9.3 ps at 10 ps) and 2,347 hold buffers. A hold-cause count read
afterwards in that scratch folder gave R32's 1,877 instead, and the folder was removed
before the two were reconciled, so the trial's hold figure is uncertain. With 4 ps less
setup and no hold gain that could be confirmed, that grade keeps 10 ps.

Not done
--------

The 1.2 GHz top stays over its target (1,877 against 1,856). Its S1 gates of columns 0, 1
and 3 are 4 to 8 ps after column 2's, and 747 of its ``op_data`` bits take two cells,
but the gates cannot move earlier for the ``op_valid`` enable (review G5). Column 1 of
the 1.0 GHz top and column 3 (68 and 156 bits with two cells) stand within 5 ps of their
aims, and column 3's aim is bounded by its S2 column.
