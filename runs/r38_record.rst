R38: release 1.5.2 recorded again at e62627b
============================================

We ran ``make signoff THREADS=8 SIGNOFF="signoff run -j 14 --record"`` in a fresh clone of
``e62627b`` beside the lock, with a build folder that held the layouts of the scratch
builds of R35 to R37 (the partitions, R33's 1.0 GHz top and the 1.2 GHz top from R33's
placement). Every stage whose inputs had changed ran again: the partitions' tree and fill
stages and the tops' tree stages (the clock script's text changed), the new hold ECO stage,
the tops' fill stages and the 1.2 GHz top's views. It gave, after 2 hours 33 minutes, with
only short timing reads beside it on the machine:

::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mxe_part_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts are ``reports/r38_*_signoff.txt``, and ``signoff.csv`` changed only in the
1.2 GHz top's rows. The hand-off of both grades passed with its self-test, as did flat
timing at SS, TT and FF with both cases of its self-test, the pin and spare checks, the bad
inputs, the scan shift of 5 and 37 chains, the four-state reset runs and all 16 runs of
both benches at 1.0 and 0.833 ns. The 1.0 GHz hand-off's ``COMMIT`` file reads ``e62627b``
and the 1.2 GHz one's ``e62627b-dirty``, because ``--record`` had rewritten
``runs/signoff.csv`` in the clone by then.

The partitions' final DEFs are R26's byte for byte (``dbf815f289fb8bf8…`` and
``e5215a7c0d101e5d…``), and so is the 1.0 GHz top's R33's (``807a2c1359507d42…``): its
tree stage gave the same database, and the ECO found no end under 1.0 ps
(``reports/r38_eco_mxe_top.txt``). The 1.2 GHz top is new (``905f1108729a9f7b…``).

.. list-table::
   :header-rows: 1

   * - 1.2 GHz top, R33 in brackets
     - R38
   * - S1 gates, columns 0 to 3
     - L, L, L, L (L, R, L, R)
   * - Hold buffers (``make hold-causes``), target 1,856
     - 1,764 (1,877), met
   * - of them on ``op_data`` into S1
     - 1,683 (1,804)
   * - ``op_data`` bits with two cells, columns 0 to 3
     - 208, 0, 162, 255 and one with three (173, 238, 80, 256)
   * - on the step from S1 into S2
     - 6 (4)
   * - in the drain, on the partitions' drain requests and on scan inputs
     - 28, 36, 11
   * - Hold cells added by the ECO
     - 7, on six ``u_drain.res_data`` ends (-0.24 to +0.99 ps)
   * - Setup at SS, floor +3.7
     - +17.9 ps (+7.9), ``op_valid`` to column 3's ``ENA``
   * - Hold at FF
     - +1.4 ps (+0.5)
   * - Flat timing, setup at SS (floor +5.5) and hold at FF
     - +9.4 ps (+4.7), +2.1 ps (+2.3)
   * - Power at TT, release 1.4 in brackets
     - 346.95 mW (347.22; R33 347.04)
   * - Power of the hold buffers (``make power-groups``)
     - 0.418 mW (0.443)
   * - Placed cells, SLVT among them
     - 22,047 (22,350), 0 (1)
   * - S1 against the mean at FF and SS
     - -10.6 and -8.3 ps (-8.6 and -2.3)
   * - Static IR drop, VDD and VSS
     - 1.75% and 1.43% (the same)

Worst paths before and after
----------------------------

Flat at SS, R33's worst path was the enable of column 3's RVT gate:

::

   450.0 1000.0 ^ input external delay
    26.7 1052.0 ^ _16121_/Y (AND2x6_ASAP7_75t_SL)
    34.7 1086.7 ^ load_slew9745/Y (BUFx12f_ASAP7_75t_L)
    10.9 1097.6 ^ u_input.gen_column[3].u_gate.u_icg/ENA (ICGx4_ASAP7_75t_R)
   371.0 1204.0   clock network delay (propagated)
   -71.7 1102.3   library setup time
           4.7   slack (MET)

In R38 that enable reads +15.3 ps flat with the LVT gate, and the worst flat path at SS is
a step from S1 into S2 of column 1, timed as the top alone times it:

::

  Startpoint: u_input.gen_column[1].north_q[89]$_DFF_P_
  Endpoint: u_column1.north_f[20]$_DFF_P_
   537.6  537.6   clock network delay (propagated)
   477.8 1310.8   clock network delay (propagated)
    56.8 1337.6   clock reconvergence pessimism
           9.4   slack (MET)

The top's own sign-off reads its worst setup path on column 3's enable (+17.9 ps), on its
own extraction. The 1.2 GHz grade's flat figure stays 3.8 ps under release 1.4's
(+13.2 ps), within the 5 ps that the floors allow. The cause of R33's miss and the two
trials that were not kept are in ``r35_record.rst``.

Not run
-------

The release bars (``--release``) were not run. The top bench's twelve runs took 57 s in the
1.0 GHz configuration and 52 s in the 1.2 GHz one, over the 40 s that the sign-off command
asks for.
