R33: release 1.5.2 recorded at bdf14e5
======================================

We ran ``make signoff THREADS=8 SIGNOFF="signoff run -j 14 --record"`` at ``bdf14e5``, in
the build folder that R32 had filled on this machine from an empty start. The partitions,
their views and the tops' synthesis, floorplan and placement were as R32 had built them
from the same committed files, and the tops' tree stages ran again with the committed
``flow/mxe_top/cts.tcl``. It gave:

::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mxe_part_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures are in ``signoff.csv`` and the excerpts are ``reports/r33_*_signoff.txt``. The
hand-off of both grades passed with its self-test, as did flat timing at SS, TT and FF with
its self-test, the pin and spare checks, the bad inputs, the scan shift of 5 and 37 chains,
the four-state reset runs and all 16 runs of both benches at 1.0 and 0.833 ns. The
partitions' final DEFs are R26's byte for byte (``dbf815f289fb8bf8…`` and
``e5215a7c0d101e5d…``), and the tops' are new (``807a2c1359507d42…`` at 1.0 GHz,
``db0275db7b0e3ece…`` at 1.2 GHz).

The run took 2 hours 42 minutes, against 85 minutes for R30. Every check took about 2.4
times as long as in R30 (the top's ``drc`` 2,953 s against 1,220 s, the partition's 603 s
against 254 s), and the top's tree stage ran the gate trials of three S1 gates. The
machine was also running simulations and CI for part of the time.

.. list-table::
   :header-rows: 1

   * - Figure, R30 in brackets
     - ``mxe_top``
     - ``mxe_top_1g2``
   * - Hold buffers (``make hold-causes``)
     - 1,356 (1,416), target 1,451
     - 1,877 (1,948), target 1,856
   * - of them on ``op_data`` into S1
     - 1,280 (1,349)
     - 1,804 (1,657)
   * - ``op_data`` bits with two cells, columns 0 to 3
     - 0, 68, 0, 156 (37, 256, 0, 0)
     - 173, 238, 80, 256
   * - on the step from S1 into S2
     - 26 (6)
     - 4 (137)
   * - on the partitions' inputs (``opr``, ``drn``)
     - 0, 35 (0, 37)
     - 0, 36
   * - Setup at SS
     - +45.8 ps (+58.2), floor +29.3
     - +7.9 ps (+24.8), floor +3.7
   * - Hold at FF
     - +1.2 ps (+2.5)
     - +0.5 ps (+0.8)
   * - Flat timing, setup at SS and hold at FF
     - +38.0 ps (+40.4), +2.1 ps (+2.2)
     - +4.7 ps (+16.6), +2.3 ps (+2.3)
   * - Power at TT, release 1.4 in brackets
     - 284.34 mW (284.40)
     - 347.04 mW (347.22)
   * - Power of the hold buffers (``make power-groups``)
     - 0.267 mW (0.280)
     - 0.443 mW (0.463)
   * - Placed cells
     - 21,677 (20,451)
     - 22,350 (21,912)
   * - Synthesized cells
     - 12,612 (12,584)
     - 12,707 (12,690)
   * - Static IR drop, VDD and VSS
     - 1.44% and 1.18%
     - 1.75% and 1.43%

Both tops meet their floors, positive hold and power no higher than release 1.4's, and the
1.0 GHz top meets its hold-buffer target. The 1.2 GHz top misses it by 21 and stays in
``tb/pending``. Flat timing of the 1.2 GHz grade misses its floor of +5.5 ps by 0.8 ps,
a new row in ``tb/pending``.

Where slack moved
-----------------

The 1.2 GHz top lost 16.9 ps of setup against R30, 8.9 ps against release 1.4 (R23,
+16.8 ps). Its worst path at SS is the ``op_valid`` enable of S1's column 0 gate, the path
of review G5 that the 450 ps input delay bounds:

::

  setup/func/SS  0.007889 ns (at least 0), op_valid to u_input.gen_column[0].u_gate.u_icg/ENA

The path's cells and the gate's clock arrival were not compared with R30's in this run.
Flat, the same enable into column 3's gate reads +4.7 ps (``build/flat_timing_1g2``):

::

   550.0  550.0   clock network delay (propagated)
   450.0 1000.0 ^ input external delay
    26.7 1052.0 ^ _16121_/Y (AND2x6_ASAP7_75t_SL)
    10.9 1097.6 ^ u_input.gen_column[3].u_gate.u_icg/ENA (ICGx4_ASAP7_75t_R)
   371.0 1204.0   clock network delay (propagated)
   -71.7 1102.3   library setup time
           4.7   slack (MET)

The flat mean counts the partitions' registers, which come after the top's, so the input
delay starts later than in the top alone. No fix was tried in this run.
The 1.0 GHz top's worst path at SS is ``res_ready`` into the drain (``u_drain.level[1]``),
at +45.8 ps, 12.4 ps under R30's worst slack and 16.5 ps above its floor.

The top's placed cells rose by 1,226 at 1.0 GHz: logic 8,290 (7,747), buffers 6,082
(5,376) and clock buffers 466 (429), with 60 fewer hold buffers. The synthesized netlist
has 28 more cells, so the rest came from the layout's repairs of the new netlist. The power
rose by 0.44 mW and stays 0.06 mW under release 1.4's.

Routed, the partitions' registers at FF are 3.5 to 14.0 ps after the 1.0 GHz top's mean
(``reports/r33_clock_tree_mxe_top_ff.rpt``; R30: -6.1 to +4.4 ps), although the tree
stage's balance left them 10.8 ps early on global routes. The operand inputs still took no
hold cell. Why the routed offset differs from the estimate by about 20 ps was not read.

Not run
-------

The release bars (``make signoff`` with ``--release`` from a fresh clone of the release
commit) were not run for release 1.5.2. At this machine's speed that run takes about
three hours, which did not fit this session.
