R30: release 1.5.1 recorded at 2e375a4
=======================================

We ran ``make signoff THREADS=8 SIGNOFF="signoff run -j 14 --record"`` at ``2e375a4`` with
the build folder of R27, alone on the machine. The partitions and every synthesized netlist
were rebuilt unchanged, and the tops from the tree onwards with the two changes of R29. It
gave, after 85 minutes:

::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mxe_part_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures are in ``signoff.csv`` and the excerpts are ``reports/r30_*_signoff.txt``. The
hand-off of both grades passed with its self-test, as did flat timing at SS, TT and FF with
its self-test, the pin and spare checks, 23 of 23 bad inputs, the scan shift of 5 and 37
chains on each grade's order, the four-state reset runs and all 16 runs of both benches at
1.0 and 0.833 ns. The final DEFs of the partitions are byte for byte R26's
(``dbf815f289fb8bf8…`` and ``e5215a7c0d101e5d…``), and those of the tops are the scratch
builds' of R29 (``9b74d0add2efe306…`` at 1.0 GHz, ``ddb89df6e2c4d9a6…`` at 1.2 GHz). Every
synthesized netlist is R26's (``cmp`` against R27's build).

.. list-table::
   :header-rows: 1

   * - Figure, R26 in brackets
     - ``mxe_top``
     - ``mxe_top_1g2``
   * - Hold buffers (``make hold-causes``)
     - 1,416 (1,696), target 1,451
     - 1,948 (2,376), target 1,856
   * - of them on ``op_data`` into S1
     - 1,349 (1,568)
     - 1,657 (1,684)
   * - on the step from S1 into S2
     - 6 (21)
     - 137 (502)
   * - Setup at SS
     - +58.2 ps (+53.6), floor +29.3
     - +24.8 ps (+23.6), floor +3.7
   * - Hold at FF
     - +2.5 ps (+8.0)
     - +0.8 ps (+7.7)
   * - Flat timing, setup at SS and hold at FF
     - +40.4 ps (+40.4), +2.2 ps (+8.2)
     - +16.6 ps (+16.6), +2.3 ps (+8.4)
   * - Power at TT, release 1.4 in brackets
     - 283.90 mW (284.40)
     - 346.94 mW (347.22)
   * - Power of the hold buffers (``make power-groups``)
     - 0.280 mW (0.338)
     - 0.463 mW (0.520)
   * - Placed cells
     - 20,451 (20,480)
     - 21,912 (22,479)
   * - S1 against the mean at FF and SS
     - -14.4 and -9.5 ps (-10.0, -2.2)
     - -8.6 and -3.6 ps (-8.5, -3.7)
   * - Static IR drop, VDD and VSS
     - 1.44% and 1.18% (the same)
     - 1.75% and 1.43% (the same)

The full tables are ``reports/r30_hold_causes_*.txt``, ``reports/r30_clock_tree_*.rpt`` and
``reports/r30_power_groups_*.csv``; the partitions' are R26's. The 1.0 GHz top's own cells
take 0.034 mW more than in R26 (14.076 against 14.043 mW): the hold buffers gave back
0.058 mW, and logic took 0.061 mW and the buffers 0.018 mW more. It stays under release
1.4's figure. The 1.2 GHz top's own cells take 0.042 mW less.

The least hold at FF of each top is on a path between its own registers: at 1.0 GHz
``u_drain.position[2]`` into ``u_drain.drn_req[5]`` (+2.5 ps), at 1.2 GHz the shift link
from ``u_checksum_row.pairs[474]`` into ``u_column2.opr_valid`` (+0.8 ps).
