R34: S1's gates in LVT at 1.2 GHz, not kept
===========================================

R33 left the 1.2 GHz top with two misses on S1's column gates: 1,877 hold buffers against
the target of 1,856, and flat setup of +4.7 ps against the floor of +5.5 ps, on the
``op_valid`` enable of column 3's gate. In R33 the tree stage had kept each gate in the
flavour that placement gave it, and columns 1 and 3 were RVT (``ICGx4_ASAP7_75t_R``). At
SS the RVT gate's enable setup is about 16 ps longer than the LVT gate's (60.2 against
44.2 ps at the smallest slew in the kit's tables), and its clock-to-gated-clock delay is
longer too, so S1's registers of those columns came later.

R34 set all four of S1's gates to LVT at the tree stage in the 1.2 GHz grade (commit
``b588d0d``), built the 1.2 GHz top from R33's placement in a scratch worktree, and ran the
sign-off command with ``--record`` on ``mxe_top_1g2`` alone, with R33's partition.

.. list-table::
   :header-rows: 1

   * - 1.2 GHz top
     - R33
     - R34
   * - S1 gates, columns 0 to 3
     - L, R, L, R
     - L, L, L, L
   * - hold buffers
     - 1,877
     - 1,757
   * - on ``op_data``
     - 1,804
     - 1,683
   * - ``op_data`` bits with two cells, columns 0 to 3
     - 173, 238, 80, 256
     - 208, 0, 162, 255
   * - placed cells, SLVT among them
     - 22,350, 1
     - 22,040, 0
   * - flow setup and hold (ps)
     - +9.3, +2.3
     - +9.4, +2.1
   * - sign-off hold at FF
     - +0.5 ps
     - -0.24 ps, failed

The hold target was met, but the sign-off command's slack check failed:

::

  FAIL  slack        34 of 36 items passed, 124 s
          fail hold/func/FF: -0.000237 ns (at least 0), u_drain.gen_entry[3].data_q[0]$_DFF_P_/QN to u_drain.res_data[0]$_DFF_P_/D; 2 of 12557 endpoints miss, by 0.000371 ns in all

The path is inside the drain, between two of the top's own registers, which the flow
repairs after routing to 2 ps on its own extraction. In R33 the same path read +0.5 ps at
sign-off. The layout change moved it by 0.7 ps, and sign-off read it at least 2.2 ps under
the flow's repair margin. Mending it (a larger routed margin in the 1.2 GHz grade, or an
ECO stage on the routed database) and signing the top off again did not fit the session,
so the change was reverted (``093d0eb``) and release 1.5.2 stays at R33's layout. The
sign-off run was stopped after its ``macros`` check, once the fail was seen, so its setup
figure, power, drop, DRC and LVS and the flat timing were not read for R34. Its lines up
to then are ``reports/r34_mxe_top_1g2_signoff_partial.txt``.
