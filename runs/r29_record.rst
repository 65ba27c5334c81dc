R29: the top's hold buffers, S1 gates aligned and own paths repaired on routed wires
====================================================================================

R29 read release 1.5's final top layouts (R26, built again byte for byte in R27) to find
why the top's hold buffers stayed over their targets, then tried changes at the top's
tree stage in scratch build folders that started from release 1.5's partitions and
synthesized tops. The probes are ``r29/hold_probe.tcl``, ``r29/s1_clock.tcl`` and
``r29/groups2.tcl`` (sessions of the layout tool on a database, with its SPEF or an
estimate) and ``r29/opd.py``; their outputs are ``reports/r29_*``. Figures marked "tree
stage" are ``scripts/hold_causes.py`` on the tree stage's netlist, "flow" figures are the
final stage's, and the sign-off figures come from ``signoff run --only timing,power,clocks``
in the scratch folders. Two changes were kept (commit ``2e375a4``), and R30 recorded them.

Why the 1.0 GHz operand bits took two cells
-------------------------------------------

At FF the 1,040 ``op_data`` chains split by S1 column (``reports/r29_op_data_by_column_mxe_top.txt``,
medians):

.. list-table::
   :header-rows: 1

   * - S1 registers
     - Bits
     - Capture clock and hold (ps)
     - Delay of the cells (ps)
     - Cells a bit
   * - column 0
     - 256
     - 310.4
     - 55.1
     - two
   * - column 1
     - 256
     - 306.6
     - 52.7
     - two
   * - column 2
     - 256
     - 292.0
     - 41.5
     - one ``HB4xp67``
   * - column 3
     - 256
     - 292.7
     - 41.5
     - one ``HB4xp67``
   * - ``s1_a``
     - 16
     - 306.8
     - 53.0
     - two

The path without its cells is 13 ps in every column, and one ``HB4xp67`` gives 41.3 ps at
FF. Columns 0 and 1 capture 14 to 18 ps later. Their gates reach their clock late
(``reports/r29_s1_gates_mxe_top.txt``): 232.9 and 230.6 ps at FF against 217.5 and 217.9
ps, with the registers at 284.6 and 281.9 ps against 270.1 and 270.2 ps and the top's mean
at 286.8 ps. Columns 0 and 1 therefore sat at the mean, not one buffer ahead of it as the
clock plan says; below the gates all four columns take the same 29 ps. Built again to
the tree, the four gates stood within 6.4 ps of each other on the placement estimate
(246.6, 240.3, 240.2 and 242.5 ps) and 15.6 ps apart on global routes (243.6, 242.8,
228.0 and 233.0 ps): the tree builder balanced them on an estimate that the routed wires
did not keep. The routed clock wire runs on M2 to M7 (M6 33%, M3 21%, M4 19%, M2 17%, M5
7%, M7 3% of 13,639 um, from the final DEF), and the long branch to columns 2 and 3 came
out faster than estimated. Setting the estimate's clock wires to M6 in place of M5 left
the tree stage byte for byte as it was.

S2's column 1 is itself 8 ps later than the other S2 columns at FF (292.2 ps against
284.3, 282.6 and 278.7, ``reports/r29_register_groups_mxe_top.txt``), so S1's column 1
cannot move ahead without hold cells on its step into S2. Column 0's S2 stands level with
its S1.

In the 1.2 GHz top the four S1 gates stand within 2.3 ps at FF
(``reports/r29_s1_gates_mxe_top_1g2.txt``). There the bits need 42 to 44 ps and one
``HB4xp67`` gives 41.3 ps, so about half take two cells
(``reports/r29_op_data_by_column_mxe_top_1g2.txt``), and 502 cells sit on the step from
S1 into S2. The path ``u_input.gen_column[1].south_q[17]`` into ``u_column1.south_b[17]``
kept +19.9 ps at FF with its ``HB1xp67`` (16.5 ps) in the final layout, 3.4 ps without
it: the cell was added after the tree, on the placement estimate.

Attempts at the 1.0 GHz top's tree stage
----------------------------------------

Each attempt moves the late S1 gates after the tree and its balance, reading each trial on
global routes. The patch of attempt E is ``r29/s1_gate_feeds.diff`` (``git apply`` at
``74852f3``); the others are steps of it that the text names.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Gates 0 and 1 at FF (ps), aim 239.4
     - Hold buffers at the tree stage
     - of them on ``op_data``
     - S1 into S2
   * - release 1.5
     - 254.0, 252.2
     - 1,694
     - 1,568
     - 21
   * - A: gate onto the net above it
     - 242.0, 238.7
     - 1,927
     - 1,244
     - 535
   * - B: a feed buffer from any tree net within 150 um
     - 240.0, 243.1
     - 1,764
     - 1,062
     - 574
   * - C: head buffer beside the tapped driver, second near the gate
     - 245.3, 244.6
     - 1,896
     - 1,297
     - 479
   * - D: C from the gate's own branch, S2's gates aligned first
     - 251.1, 233.3
     - 1,793
     - 1,547
     - 19 (122 on ``opr_*``)
   * - E: C from the gate's own branch
     - 251.8, 230.1
     - 1,803
     - 1,358
     - 326
   * - F: the tree builder's ``-latency_as_skew``, 14 ps asked at columns 0 and 1
     - rebuilt tree
     - 2,589
     - 2,014
     - 8 (382 on ``opr_*``)
   * - G: E aimed by register means and S2 partners, tapped net held
     - 246.2, 252.2
     - 1,650
     - 1,317
     - 224

A moved the gate's wire onto the shared net, and S2's column 0 came 9.4 ps later on global
routes. In B the buffer midway from ``clkbuf_6_1__f`` loaded that net, and S2's column 1
came 10 ps later; column 0's feed from the other branch parted S1 from S2 at
``clkbuf_5_0_0``. C kept the S2 columns within 1 ps, but column 0 still parted from its
S2 higher up, and the on-chip variation of the longer parted branches took 204 cells.
Aligning S2's gates (D) brought 122 hold cells onto the partitions' ``opr_*`` inputs,
whose budget counts from S2. E took column 1 9 ps ahead of its aim and its step into S2
took 297 cells. F rebuilt the whole tree (510 buffers, the mean at SS 614.5 against 598.8
ps). G aims each gate at the earliest column's registers but no further ahead of its S2
column than there (12.9 ps), takes only a trial that is not early and adds at most 1 ps
to the tapped net: column 0 took ``{BUFx4 BUFx3 1.0}`` from ``clkbuf_5_0_0`` and column 1,
held by its late S2, stayed.

Hold repair on the top's own paths
----------------------------------

H repaired the top's own paths (both ends at its registers) to 2 ps after the tree and
port paths to 8 ps: 1,693 and 2,276 cells at the tree stage against 1,694 and 2,316, since
those ends missed hold outright on the placement estimate. I made no hold repair on the
top's own paths after the tree, only after routing (to 2 ps, on extracted wires, ends that
miss alone), with port paths to 8 ps at both stages as before. The patch is in
``2e375a4``; ``r29/own_hold_margin.diff`` is H.

.. list-table::
   :header-rows: 1

   * - Final stage (flow)
     - ``mxe_top`` R26
     - I
     - I and G
     - ``mxe_top_1g2`` R26
     - I
     - I and G, 5 ps
   * - hold buffers
     - 1,696
     - 1,625
     - 1,416
     - 2,376
     - 1,948
     - 2,094
   * - of them on ``op_data``
     - 1,568
     - 1,568
     - 1,349
     - 1,684
     - 1,657
     -
   * - setup at SS (ps)
     - +61.1
     - +60.8
     - +53.1
     - +19.3
     - +15.5
     - +5.4
   * - hold at FF (ps)
     - +8.2
     - +2.9
     - +2.2
     - +8.2
     - +2.3
     -

At 1.2 GHz, G with a tolerance of 5 ps fed column 2, which global routes put 8.3 ps after
its aim, and setup fell to +5.4 ps. Global routes had put the 1.2 GHz gates up to 9 ps
from their routed arrivals in R26 (24.1, 19.6, 28.9 and 27.6 ps), so the kept form moves a
gate only where it misses its aim by over 10 ps: column 0 of the 1.0 GHz top (12.4 ps),
no gate of the 1.2 GHz top. Routed, column 0's S1 registers stand at 265.4 ps at FF,
4 ps ahead of columns 2 and 3 and 20.9 ps ahead of the mean.

With I and G, the scratch builds read with the sign-off command:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxe_top``
     - ``mxe_top_1g2``
   * - setup at SS (ps)
     - +58.2 (R26 +53.6)
     - +24.8 (R26 +23.6)
   * - hold at FF, TT, SS (ps)
     - +2.5, +8.2, +13.6
     - +0.8, +2.6, +5.9
   * - power at TT (mW)
     - 283.90 (R26 283.87, release 1.4 284.40)
     - 346.94 (R26 346.99, release 1.4 347.22)
   * - ``clocks``
     - 16 of 16
     - 16 of 16

The least hold at FF in the 1.2 GHz top is the shift link into ``u_column2.opr_valid``
(+0.8 ps against +2.3 ps in the flow), so sign-off's extraction read an own path up to
1.5 ps worse than the flow's; it passes.

Not kept
--------

- S1's leaf buffers one size up (``BUFx16f``) in the 1.2 GHz top, to take S1 ahead
  below its gates: the gates' loads grew more than the leaves gained, and ``op_data``
  took two cells on every bit (2,223 hold buffers in the flow).
- The 1.2 GHz partition built with setup repair that spends slack beyond 20 ps on power
  (``r29/spend_slack_20.diff``, the fourth attempt at its power; the partition read
  41.033 mW in R28). The 1.2 GHz top synthesized against its views took 2,953 hold
  buffers (2,080 on ``op_data``, ``reports/r29_spend20_hold_causes_mxe_top_1g2.txt``)
  and +7.0 ps of setup in the flow, its ``ring_clk`` mean at SS at 688.2 ps against
  626.9, and was not read with the sign-off command.

Still open
----------

- The 1.2 GHz top's hold buffers (1,948 in the flow against 1,856): ``op_data`` needs 1
  to 3 ps more than one ``HB4xp67`` in columns 0 to 2, and the gates cannot come earlier
  for ``op_valid``'s enable path (review G5).
- Column 1 of the 1.0 GHz top, held by its late S2 column.
