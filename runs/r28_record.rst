R28: the 1.2 GHz partition's power and the 1.2 GHz top's limiting path, no change kept
======================================================================================

Release 1.5 (R26, repeated by R27) left ``mxe_part_1g2`` at 41.15 mW against release 1.4's
41.12 mW at TT on the workload. One attempt had been made after R25 (a scan order by
nearest flop within each band), with flow figures only. R28 built that attempt again and
read it with the sign-off command, and made two different attempts at the causes that the
power tables show. Each ran on the release 1.5 sources at ``2cd08b7`` with one patch, kept
here so that each can be built again: ``r28/band_walk.diff``, ``r28/spend_slack.diff`` and
``r28/keep_input_buffers.diff`` (``git apply`` takes each at ``2cd08b7``; the last acts
with ``KEEP_INPUT_BUFFERS=1`` on make's command line). Each was built in a build folder of
its own from release 1.5's placed partitions, at eight threads, and read with ``signoff
run --only timing,power``. The figures below are the sign-off command's (setup at SS,
hold at FF, power at TT) unless the flow's final stage (``final_summary.rpt``,
``cells.rpt``) is named. No patch was kept, and the design stays release 1.5's.

Where the power went
--------------------

From ``scripts/power_groups.py`` on release 1.4's and 1.5's sign-off power files
(``reports/r25_release14_power_groups_mxe_part_1g2.csv``,
``reports/r26_power_groups_mxe_part_1g2.csv``): of the 0.033 mW that the instances
gained, hold buffers gave back 0.081 mW and the clock tree 0.023 mW, while buffers took
0.092 mW, registers 0.022 mW and logic 0.023 mW. Split by name, 0.028 mW of the buffers'
rise is in the 209 input buffers: 153 of them went from BUFx2 to BUFx4 (111 on
``opr_b``), each now driving its wire to the first register alone where release 1.4 had
two or three hold cells on it. The registers' switching rose with the scan links on their
outputs: re-stitching the chains by bands of clock arrival took the links of the
1.2 GHz partition from 11,881 um (placed chains) to 14,229 um, and of the 1.0 GHz
partition from 12,267 um to 14,809 um (Manhattan distance between consecutive flops, read
from the tree stage's database).

Attempt 1 again: nearest leaf within each band
----------------------------------------------

``order_chains_by_tree`` kept its bands of 15 ps, the latest first, but walked within a
band from the last flop stitched to the leaf buffer with the nearest flop, and through
that leaf's flops nearest first, in place of the placed order. Both grades use the
procedure, so both partitions were built. The flow's figures came out those of the
attempt after R25 (804 and 768 hold buffers, +26.9 ps in the 1.0 GHz partition), so this
is that attempt, now with the sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxe_part_1g2`` R26
     - ``mxe_part_1g2`` walk
     - ``mxe_part`` R26
     - ``mxe_part`` walk
   * - scan links after the tree (um)
     - 14,229
     - 9,508
     - 14,809
     - 9,689
   * - power (mW)
     - 41.150
     - 41.173
     - 33.728
     - 33.765
   * - setup (ps)
     - +23.2
     - +26.9
     - +46.0
     - +34.9
   * - hold (ps)
     - +8.8
     - +7.9
     - +8.9
     - +8.4
   * - hold buffers (flow)
     - 722
     - 768
     - 718
     - 804
   * - cell area (flow, um2)
     - 4,393.1
     - 4,404.7
     - 4,078.8
     - 4,088.1

The links fell by a third and the registers' switching by 0.014 mW, but the repairs that
followed added 124 cells and 0.025 mW of logic (``reports/r28_walk_power_groups_mxe_part_1g2.csv``),
so the power rose. The 1.0 GHz partition's setup fell under its floor of +36.5 ps: its
worst path, ``u_operand.beat_a[10]`` into ``g_lane[3].product_odd[15]``, met the flow with
26.9 ps against 40.4, on a rebuffered fanout of the operand register whose launch clock
stands 45 ps after the capture clock, as on release 1.5's worst path
(``u_operand.beat_b[42]`` into ``g_lane[2].product_odd[13]``, 56 ps). Not kept; the tops
were not built.

Attempt 2: setup repair that spends slack on power
--------------------------------------------------

In the 1.2 GHz grade's partition only, setup repair after the tree ran with laypnr's
``set_opt_config -spend_slack 1`` and a setup margin, which hands the slack beyond the
margin to smaller and slower cells, and the setting was cleared before hold repair. A
first trial with ``repair_timing -recover_power 100`` changed no cell at either grade (its
table shows 0 cells resized), so that command was not pursued. Margins of 10 ps (about the
further slack that the repair aims for on a placement at 0.833 ns anyway) and 20 ps were
built.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxe_part_1g2`` R26
     - margin 10 ps
     - margin 20 ps
   * - power (mW)
     - 41.150
     - 40.976
     - 41.033
   * - setup (ps)
     - +23.2
     - +23.1
     - +26.1
   * - hold (ps)
     - +8.8
     - +8.5
     - +8.9
   * - hold buffers (flow)
     - 722
     - 740
     - 717
   * - cell area (flow, um2)
     - 4,393.1
     - 4,314.4
     - 4,345.4

At 10 ps the partition met release 1.4's power with 0.14 mW to spare, the logic group
falling from 2.204 to 2.032 mW (``reports/r28_spend_power_groups_mxe_part_1g2.csv``). The
1.2 GHz top was then built on the new partition views (``make GRADE=1g2 top`` in the main
build folder) and read the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxe_top_1g2`` R26
     - on the margin-10 views
   * - setup (ps)
     - +23.6
     - +3.4 (floor +3.7)
   * - hold (ps)
     - +7.7
     - +7.6
   * - hold buffers (flow)
     - 2,376
     - 3,355
   * - of them on ``op_data`` into S1
     - 1,684
     - 2,319
   * - placed cells (flow)
     - 24,021
     - 24,753
   * - power of the top's own cells (mW)
     - 17.78
     - 18.17

The top is synthesized against the partition's slow view, and the view moved: the
partition's mean register arrival went from 326.3 to 325.2 ps at SS and from 172.6 to
171.8 ps at FF, and 15,227 of its slow view's 24,950 lines differ from R27's (the
library comment aside). The top's new netlist placed and clocked differently (its mean
at SS went from 509.5 to 522.8 ps, and its ``ring_clk`` mean from 626.9 to 542.0 ps),
the 1,040 chains on ``op_data`` into S1 took 2,319 cells against 1,684
(``reports/r28_spend_hold_causes_mxe_top_1g2.txt``), and setup fell under the 1.2 GHz
top's floor. Its worst path is ``op_valid`` into the enable of
``u_input.gen_column[0].u_gate``, the path that review finding G5 names: the gate's clock
stands 184 ps before the reference register's at SS, which leaves 115 ps from the port's
0.45 ns input delay to the enable's 54.5 ps setup, and the path used 111 ps. The partition's gain would have lowered the block's power, but
the top missed a floor and moved further from its hold-buffer target, so the patch was
not kept.

Attempt 3: input buffers kept at their size
-------------------------------------------

The 153 input buffers that went from BUFx2 to BUFx4 have over 280 ps of setup slack at SS
and 8.7 to 36 ps of hold at FF in release 1.5's final partition, and they were resized in
the hold repair on global routes (206 were BUFx2 after the tree, 42 after that repair):
the larger input loads the port's driving cell and delays the path. With the input
buffers under ``set_dont_touch`` during that repair, and free again after it, hold repair
had to add cells instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxe_part_1g2`` R26
     - input buffers kept
   * - power (mW)
     - 41.150
     - 41.170
   * - setup (ps)
     - +23.2
     - +23.6
   * - hold (ps)
     - +8.8
     - +8.8
   * - hold buffers (flow)
     - 722
     - 885
   * - input buffers BUFx2, BUFx4 (flow)
     - 42, 166
     - 206, 2

The buffers group fell by 0.029 mW, as the tables foretold, but the 163 hold cells that
took the resizing's place, on operand inputs that switch every beat, cost 0.049 mW
(``reports/r28_keep_power_groups_mxe_part_1g2.csv``): the resizing was the cheaper way to
hold these inputs. Not kept; the top was not built.

The 1.2 GHz top's limiting path (G5)
------------------------------------

In R26 the 1.2 GHz top's worst setup path at sign-off is the one that the design
review's G5 names, ``op_valid`` into the enable of ``u_input.gen_column[0].u_gate`` at
+23.6 ps, and at the tree stage it is -52.5 ps (column 3). Its window is set by the
gate's clock, which stands ahead of S1's registers by the gate's own delay and the leaf
buffers below it: in R26's final top at SS (the flow's extraction) the gates' clock
arrives at 406 to 411 ps and each column's 256 S1 registers at 503 to 509 ps on average,
against a mean of 509.5 ps, so about 100 ps apart, while the port arrives 0.45 ns after
the mean and the derates take about 45 ps more. R28 tried the other remedy, the gates near their registers: each gate moved to the
leaves of its subtree (``r28/gates_at_leaves.diff``, acting with ``GATES_AT_LEAVES=1``,
in the 1.2 GHz top only, from R26's placed top): a buffer takes the gate's place at the
head of its subtree, and the gate and copies of it (10, 13, 10 and 9 a column, each with
the gate's enable and test enable) take the leaf buffers' places, each driving its
leaf's registers directly.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - R26
     - copies ICGx1, subtree kept
     - copies ICGx4, subtree kept
     - copies ICGx4, head BUFx16f drives them
   * - tree stage, worst setup (ps)
     - -52.5
     - -13.4
     - -19.7
     - -45.9
   * - clock pin slew at the final stage (ps, limit 60)
     - 51.2
     - 216.7
     - 60.4
     - 60.9
   * - final, worst setup (ps)
     - +19.3
     - \- (stage stopped on the slew)
     - +7.5
     - +5.0
   * - final, worst setup path
     - ``op_valid`` into column 0's gate
     - \-
     - S1 into S2, column 1
     - S1 into S2, column 2
   * - hold buffers
     - 2,376
     - \-
     - 2,445
     - 2,546

With ICGx1 copies the leaves' registers saw 209 to 217 ps of clock slew, so the copies
took the gate's size of R26, ICGx4. With the subtree kept, the tree stage gained 33 ps,
but the step from S1 into S2 became the final worst path (+7.5 ps) and the hold cells
rose to 2,445; S1's arrival in that build was not read. With the head driving the copies
directly, the gates' clock came 38 ps later than in R26 (444 to 450 ps at SS, read on the
routed top with the flow's extraction) and stood 43 ps ahead of S1, and S1 itself 16 ps
earlier (487 to 492 ps against a mean of 504.5 ps); yet the tree stage gained only
6.6 ps: on its worst path the gate's clock came 37 ps later (459.9 against 422.9 ps),
but the enable, now spread over 42 pins across the columns in place of 4, took 199 ps
from the port against 168 ps, and the reference register came 5.6 ps later. S1 into S2
became the final worst path (+5.0 ps). Either way the enable or the clock has to cross
each column from the port. Neither form kept the clock pin slew under its limit, and
neither was kept. The path's margin is set by the architecture, an enable from a port with 54% of
the period as its input delay gating 1,057 registers across the die; removing it needs
a change of the RTL, such as a register of ``op_valid`` in each column ahead of its gate,
which is an architecture change for a later release.

The drain on ``res_ready`` (1.0 GHz top)
----------------------------------------

Release 1.4's worst path of the 1.0 GHz top, ``res_ready`` into the drain's ``level[3]``,
had its capture clock 83 ps before the reference register and a 61 ps hold cell on it.
Read again in R26's sign-off files (equal to R27's): the path from ``res_ready`` with the
least setup at SS ends on ``level[2]`` at +73.6 ps, 20 ps above the top's worst path
(``u_drain.position[9]`` into ``drn_row[26]``, +53.6 ps); its capture clock still stands
81 ps before the reference register with the derates (0.498 against 0.579 ns, about
27 ps without them), and no chain of hold cells ends on any ``level`` register
(``make hold-causes``). The drain's strip was not moved towards the mean, so that item of
the plan is still open, but the path is no longer near the worst and carries no hold cell.
A delay stage at the head of the drain's branch would not serve both corners: R26's clock
tree report puts the drain's 1,913 registers 12.2 ps before the mean at SS and 6.6 ps
after it at FF (``reports/r26_clock_tree_mxe_top_ss.rpt``, ``_ff.rpt``), so a stage that
brought it to the mean at SS would take it further from it at FF, where hold is at risk
(to about +13 ps, with a stage's FF delay about half its SS delay). Bringing it to the mean at both corners needs its branch built of the same
mix of wire and buffers as the others', which was not tried.

After the attempts
------------------

Attempt 2's top was built in the main build folder. With the patch taken out, the
1.2 GHz grade was built there again: its partition's final DEF, the partition's fast
view, the top's synthesized netlist and the top's final DEF are byte for byte R27's
(``cmp``). ``tb/pending`` now
names the three attempts on ``part_power_1g2``.

Partition views
---------------

The sign-off command's notes on closing warn that a block's timing view written with
several corners loaded gets the slow corner's clock-to-output in its fast view, which
hides hold misses at the top, and that a driving cell on the clock port adds its delay to
every arc. Read again in this run: ``flow/mxe_part/abstract.tcl`` writes each view in a
session of its own (one ``make`` rule per corner, ``read_kit_libs`` of that corner alone)
from ``constraints/mxe_part*_views.sdc``, which leaves ``port_driver`` empty, so that
the shared partition constraints set no driving cell. No row of ``tb/pending`` starts
with 'tool:', so there was none to try again.

CI
--

``.ci/run`` in a fresh clone of ``2cd08b7`` with an empty HOME passed in 466 s (7.8
minutes), against the aim of 20 minutes. The layout of attempt 3, at eight threads, ran
beside its last three minutes; nothing else ran beside it. Run again in a fresh clone of
``bf2f50d``, this record's last commit before the figure, with nothing beside it, it
passed in 464 s (7.7 minutes).
