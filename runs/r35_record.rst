R35 to R37: the 1.2 GHz grade's flat setup, its cause and two trials
=====================================================================

R33 left flat timing of the 1.2 GHz grade at +4.7 ps of setup at SS, under the floor of
+5.5 ps that release 1.5.1 (R30: +16.6 ps) met. These runs compare R33's 1.2 GHz top with
R30's, find the cause and try two mends that were not kept. The mend that was kept is
signed off in R38 (``r38_record.rst``).

R35: R30's 1.2 GHz top built again
----------------------------------

R30's build folder was gone, so R35 checked out ``c030559`` (release 1.5.1) in a scratch
worktree, with R33's partition of the 1.2 GHz grade (byte for byte R26's, as in R30), and
ran ``make final-top GRADE=1g2 THREADS=8``. The final DEF is R30's byte for byte
(``ddb89df6e2c4d9a6…``). The sign-off command's ``slack`` check then passed on it (with
``--only slack`` and an ``--out`` of its own) with R30's figures, +24.8 ps of setup at SS
and +0.8 ps of hold at FF, and the top's constraints were resolved
against that run for SS, as ``make signoff`` resolves them for flat timing.

Both layouts were then read flat at SS, with the flow's extracted wires and each run's
resolved constraints, as ``flow/common/flat_timing.tcl`` reads them, by a scratch script
that reported each S1 gate's enable path, the register arrivals and the gates' clocks.
Figures in ps, at SS, late arrivals unless named:

.. list-table::
   :header-rows: 1

   * - Figure
     - R30 (``ddb89df6…``)
     - R33 (``db0275db…``)
   * - S1 gate flavours, columns 0 to 3
     - L, L, L, L
     - L, R, L, R
   * - Flat enable slack, columns 0 to 3
     - +25.4, +70.5, +70.1, +31.3
     - +6.7, +28.3, +46.2, +4.7
   * - Column 3 enable: data from the input delay to ``ENA``
     - 106.4
     - 97.6
   * - Column 3 gate's clock at ``CLK`` (early, as the check takes it)
     - 382.9
     - 371.0
   * - Column 3 gate's library setup (``ICGx4``, at its data slew)
     - 51.8 (LVT, 42.2 ps slew)
     - 71.7 (RVT, 39.4 ps slew)
   * - Reference register of the input delay (the top's sign-off chose it)
     - ``u_status.src_held[4]``, 546.3
     - ``u_column0.north_b[38]``, 550.0
   * - Register mean: top (5,326), partitions (32,672), flat
     - 548.2, 587.3, 581.8
     - 549.7, 578.4, 574.4
   * - Worst flat setup path
     - inside the partitions, +16.6
     - ``op_valid`` to column 3's ``ENA``, +4.7

Column 3's enable lost 26.6 ps: 19.9 ps of library setup, since the gate is RVT; 11.9 ps
because the gate's clock comes earlier; 3.7 ps because the reference register comes later;
and it gained 8.8 ps on a shorter data path. Column 3's enable path has the same cells in kind in both:
the port buffer ``input1041`` (``BUFx6f``, LVT), an ``AND2x6`` shared with column 2 (LVT in
R30, SLVT in R33) and a ``BUFx12f`` (R30: column 3's alone; R33: shared with column 2),
with 11.9 and 10.9 ps of wire into column 3's ``ENA``.

The input delay counts from the reference register, not from the flat mean: the flat mean
came 7.4 ps earlier in R33, and the top alone with the flow's extraction reads the same
+4.7 ps on column 3. The top's own sign-off, on the sign-off command's extraction, read
+7.9 ps on column 0's enable in R33; the flow's extraction reads that one at +6.7 ps.

The flavours come from the tree builder. Synthesis and placement leave all four gates
``ICGx1_ASAP7_75t_R``; ``clock_tree_synthesis`` changed some to LVT for its own balance
before the tree stage made them ``ICGx4`` (``cts.log``: "as ICGx4_ASAP7_75t_L drives its 6
leaf buffers"), all four in R30 and columns 0 and 2 in R33, whose top was synthesized and
placed anew from the mended crossings. Nothing in the flow held the enable's flavour,
though the enable is the grade's shortest top path.

In the 1.0 GHz grade R33's gates are L, L, R, L, and flat timing reads their enables at
+153.7, +208.4, +183.0 and +170.7 ps at SS, so the cause costs nothing there.

R36: LVT gates and a routed hold margin of 4 ps, not kept
---------------------------------------------------------

In a scratch worktree, the tree stage set all four S1 gates of the 1.2 GHz top to LVT (as
R34 had), and the routed repair of paths between the top's own registers aimed at 4 ps
rather than 2 ps, to cover R34's hold miss. From R33's placement:

- 1,793 hold buffers (target 1,856), flow setup +9.3 ps and hold +4.1 ps;
- the sign-off command's ``slack`` check failed hold at FF by 0.23 ps on the same two drain
  endpoints as R34 (``u_drain.gen_entry[3].data_q[0]`` to ``u_drain.res_data[0]``, and
  ``res_data[20]``).

The flow read that path at +4.96 ps. On the sign-off command's parasitics
(``parasitics/FF.spef``, OpenRCX), read into the layout tool's timer with the same
constraints, it reads -0.23 ps, as sign-off did. The capture clock, behind
``u_drain.u_result_gate``, comes 3.5 ps later there: OpenRCX reads some clock nets heavier
than the layout tool's own extraction (``clknet_leaf_2_clk`` 24.7 against 22.2 fF), while
over all nets it reads 6.5% less capacitance. Setting the platform's via resistances before
the layout tool's extraction changed nothing (+4.96 ps). A larger routed margin would have
to exceed 5.2 ps: 66 of the top's own ends read under 6 ps in the flow, which would have
cost about as many hold cells and taken the top over its target. So this mend was not kept.

R37: LVT gates in the 1.0 GHz grade, not kept
---------------------------------------------

To see whether the gates' flavour should be fixed in both grades, a scratch build of the
1.0 GHz top from R33's placement set all four S1 gates to LVT (column 2 had been RVT). The
sign-off command's ``slack`` and ``power`` checks passed (setup +73.8 ps at SS, hold +1.6 ps
at FF, 284.31 mW), but the top took 1,497 hold buffers, over its target of 1,451 (R33:
1,356). The 1.0 GHz grade therefore keeps the tree builder's flavours.

The mend
--------

- The tree stage sets S1's gates to the flavour that ``GATE_FLAVOUR`` names: LVT in the
  1.2 GHz grade; none in the 1.0 GHz grade, whose gates keep the tree builder's flavours.
- A hold ECO stage (``flow/mxe_top/eco_hold.tcl``) times the routed top of either grade on
  OpenRCX's extraction (``flow/common/rcx_extract.tcl``), gives each end under 1.0 ps of
  hold at either corner hold cells, and places and routes them into the standing layout. A
  layout with no such end passes unchanged.
- Flat timing fails at SS under each grade's floor (+24.0 ps and +5.5 ps). On R33's layout
  the new check failed, as it should::

    flat timing: worst setup slack, all paths (ps): 4.7
    flat timing: FAILED, setup slack 4.7 ps at SS, under 5.5 ps

  Its self-test raises the setup uncertainty on ``clk`` until the worst slack is half the
  floor, still positive, and must then fail.

In a scratch build of the 1.2 GHz top with the first two, from R33's placement, the ECO
found six drain ends under 1.0 ps (-0.24 to +0.99 ps), added seven ``HB1xp67`` cells and
left the worst hold at FF at +1.37 ps on its extraction. The sign-off command's ``slack``
check passed (setup +17.9 ps at SS, on column 3's enable), and its ``power`` check read
346.95 mW. R38 signs that layout off.
