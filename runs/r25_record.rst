R25: the hold and clock schedule of release 1.5
===============================================

Release 1.5 started from release 1.4's final netlists, rebuilt at ``4a2a2ab``, whose four
final DEFs are byte for byte R23's (SHA-256 ``1368dcb671179e57…``, ``0d9669e381245814…``,
``63762507bd11c0af…`` and ``874b291181a91748…``). ``scripts/hold_causes.py`` tabled their hold buffers by the pin that each chain
ends on. Every figure in this record before the sign-off runs is from the flow's final
stage (``final_summary.rpt``), not from the sign-off command.

Causes in release 1.4
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 17 18

   * - Level
     - Class (end pin)
     - 1.0 GHz
     - 1.2 GHz
   * - partition
     - SRAM inputs (ce_in with a gate enable included)
     - 1,406
     - 1,614
   * -
     - ``opr_*``, ``drn_*``, ``rst_n``, ring inputs to registers
     - 579
     - 584
   * -
     - scan SI
     - 579
     - 1,307
   * -
     - other register D (and SI with D)
     - 21
     - 20
   * -
     - total
     - 2,585
     - 3,525
   * - top
     - ``op_data`` into S1
     - 2,080
     - 2,083
   * -
     - scan SI (the drain's in brackets)
     - 629 (434)
     - 1,331 (1,047)
   * -
     - other register D (S1 into column 1: 130 at 1.0 GHz)
     - 148
     - 265
   * -
     - partition inputs
     - 44
     - 31
   * -
     - other
     - 1
     - 2
   * -
     - total
     - 2,902
     - 3,712

Every ``op_data`` bit carried exactly two buffers. The clock tree reports of release 1.4
put S1 at the top's mean (-2.0 ps at FF, +7.8 ps at SS in the 1.0 GHz grade), so the two
cells pay for the OCV over the whole insertion, which an input delay counted from a
reference register does not share with S1's clock. For the 130 buffers from S1 into column
1, the worst unbuffered path of that pair (``south_q[15]`` into ``south_b[15]``, +23.8 ps at
FF) shows the branches of S1's gate and column 1's gate parting five levels up the tree,
about 100 ps before either register, so every such path carries about 10 ps of OCV on its
branches. We read the ends that took a cell as those with the shortest data paths behind
them, which was not checked one by one.

Partition
---------

- The SRAM schedule (``schedule_macro_clocks``) moved each gate one or two buffers up. At
  the final stage of the 1.0 GHz partition the macros were clocked 19.2 to 45.1 ps before
  their earliest launch registers at FF. Hold buffers at the final stage fell from 2,585 to
  1,636, and setup rose from +36.0 to +39.2 ps.
- Scan order by the tree, first try: leaves in the order of the placed chain. Hold buffers
  fell to 1,050, but setup fell to +27.1 ps: a hold buffer on the shared output of
  ``u_core.u_checker.gather_row[6]`` (for its shift link) sat on the worst path into
  ``column_sum[31]``. Second try, leaves by falling FF arrival: 987 and +23.0 ps, the long
  shift links loading ``u_core.u_writeback.check_start``. Kept: leaves in 15 ps bands of FF
  arrival, latest band first, placed order within a band: 1,025 and +45.5 ps.
- Partition input figures (G2), measured on release 1.4's tops as the earliest change at the
  partition pins after the partition's mean at FF, less 5 ps: 17 ps (``opr_*``) and 26 ps
  (drain requests) at 1.0 GHz, 12 and 13 ps at 1.2 GHz. With them the partitions held 718
  and 722 hold buffers, at +40.4 and +16.6 ps (release 1.4: +36.0 and +18.1 ps).
- Measured again on the new tops, the earliest ``opr_*`` change was 8.4 and 10.7 ps.
  Figures from that measurement (3 and 21 ps, 5 and 31 ps) and then 0 and 13 ps in both
  grades were built. Each rebuilt the top, which is synthesized against the partition's
  view, and the top's hold buffers moved from 2,277 to 2,420 and 4,247 at 1.0 and 1.2 GHz.
  The first figures were kept, and flat timing at FF proves them (R26).

Top: four schedules for S1
--------------------------

The sign-off holds every register on a port path within 5% of the period of the mean at
every corner (the sign-off's ``clocks`` check on release 1.4's 1.0 GHz top read 14.7 ps at
most, against 50 ps), and
S1's gates take their enable from ``op_valid``, which in the 1.2 GHz top has 23.2 ps of
setup at SS on column 0 in the flow.

#. S1's gates moved up their branch of the tree until S1 lay 23 ps before the mean at FF
   (one or two buffers). ``op_data`` fell to about one cell a bit, but the step into S2
   took 1,070 to 1,388 buffers (2,080 and 2,785 in two builds at 1.0 GHz), and at 1.2 GHz
   the enable from ``op_valid`` failed by 15.1 ps at SS, as G5 foresaw.
#. S1 and S2 moved together (35 and 16 ps asked), first by branches and then by the free
   tree's buffer whose arrival came closest: neither converged in four to six rounds. Long
   clock wires from buffers high in the tree and the mean moving with 43% of the registers
   left columns between 1 and 63 ps ahead.
#. S1's gates copied onto their leaves, after the tree and, again, before it with 20
   registers a copy: the copies' shared clock net across a column raised the clock pin slew
   to 77.5 to 117 ps (limit 60 ps) and spread S1 over 100 ps at FF.
#. Kept: each gate, one size up (``ICGx4``), drives its leaf buffers without the root
   buffer below it. At the tree stage S1 lay 15.5 ps before the mean at FF and 5.6 ps at
   SS, the gates' clock unchanged. A fifth size (``ICGx5``) gave no more, since the gate's
   own delay stayed 23 ps.

Final stage of the kept schedule, against release 1.4:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``mxe_part``
     - ``mxe_top``
     - ``mxe_part_1g2``
     - ``mxe_top_1g2``
   * - Hold buffers
     - 718 (2,585)
     - 1,696 (2,902)
     - 722 (3,525)
     - 2,376 (3,712)
   * - Setup at SS
     - +40.4 ps (+36.0)
     - +61.1 ps (+24.1)
     - +16.6 ps (+18.1)
     - +19.3 ps (+14.3)

The worst setup path of the 1.2 GHz top at the tree stage is ``op_valid`` into the enable of
``u_input.gen_column[3].u_gate`` at -52.5 ps. Repair after routing brings it to +19.3 ps;
its cause in the tree plan was not removed.

The record run
--------------

``make signoff THREADS=8 SIGNOFF="signoff run -j 14 --record"`` at ``144de7e``'s parent,
``5fdc461``, gave:

::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mxe_part_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 1.0 GHz grade's hand-off, flat timing (+40.4 ps at SS, +8.2 ps at FF) and scripts
passed. The 1.2 GHz grade's hand-off then failed its comparison of resolved constraints:

::

  constraints equivalence: FAILED, mxe_top func TT, 17 differences
    port input setup scan_in[11]: 9228.8311 from the mode files, 9228.8320 from func_tt_resolved

The figures are one single-precision step of the timer apart (0.001 ps at 9,229 ps). The
comparison now takes figures within two such steps as equal (``144de7e``), and the
self-test's dropped input still fails it. The run was not resumed: R26 is the whole run
again.

Before the commit, a sign-off of the 1.0 GHz partition alone had failed ``sdc``, because
the configuration still gave the operand and drain-request inputs a minimum delay of at
most 0 ps. Each grade's configuration now states its figures.

A scan order by nearest flop within each band, tried after R25 to shorten the shift links
that hang on functional outputs, gave 804 and 768 partition hold buffers, +26.9 ps of
setup in the 1.0 GHz partition and 3,378 hold buffers at the 1.2 GHz top, and was not
kept.

The tables of release 1.4 are ``reports/r25_release14_*``: the hold-buffer causes of each
level and grade, the clock tree reports at SS and FF, and the power by group, the last from
sign-off power runs of release 1.4's layouts with ``--only power``.
