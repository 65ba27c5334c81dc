R19: the shared grid, estimated on the floorplan for the 1.2 GHz grade
======================================================================

The 1.2 GHz grade draws about 1.2 times the power of the 1.0 GHz grade, and release 1.3
left the top at 1.80% of its 2.25% share. Before the grade's top was placed on a new grid,
both levels' static drop was estimated on the top's floorplan (``make drop-estimate``,
``flow/mxe_top/drop_estimate.py``), and the grid was changed until both levels met their
shares with margin. R18's sign-off of the top on release 1.3's grid, which ran beside
this study, read 2.19% (VDD) at 347.6 mW.

Power estimate
--------------

All at TT, the corner of the sign-off power check, from release 1.3's sign-off figures
(run R16):

- Partition: the SRAMs at 8 x 3.6 + 2.4 = 31.2 mW, the macros' own dynamic power 1.2 x
  0.94 mW and their leakage 1.16 mW, the logic's dynamic power 1.2 x 5.64 mW and its
  leakage with every cell in LVT and the quarter that leak most in SLVT, 0.23 mW. In all
  40.5 mW.
- Top: eight partitions and its own cells, 1.2 x 14.3 mW and 0.25 mW of leakage, 341.3
  mW in all.

The leakage term takes each cell's Liberty leakage, which read about 1.5 times what
sign-off measured on release 1.3's own cells.

Calibration and causes
----------------------

The estimate solves each rail with each partition drawn as the sign-off check draws it,
and the top's own cells at the floorplan's taps nearest to where release 1.3 placed them.
At release 1.3's power on release 1.3's grid it read 1.797% and 1.408% at the top (sign-off
1.797% and 1.409%) and 0.300% and 0.299% in the partition (sign-off 0.300% and 0.299%).

With the resistance of M8 taken out, the top's drop at the 1.2 GHz estimate fell from
2.16% to 1.07%. The current runs sideways in M8 from the M9 straps under the bumps to the
middle of each partition, where the solver draws it. The feed-line pitch works only where a
feed pair lands on the partition's middle: at 4.8 um the drop barely moved, and at 3.84 um,
with no pair there, it rose.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 18

   * - M7 feed pitch
     - M8 straps of each net in 5.4 um
     - Top VDD, VSS
     - Partition
   * - 6.72 um (release 1.3)
     - 1
     - 2.16%, 1.69%
     - 0.36%
   * - 4.8 um
     - 1
     - 2.14%, 1.56%
     - 0.34%
   * - 3.84 um
     - 1
     - 2.27%, 1.73%
     - 0.32%
   * - 6.72 um (chosen)
     - 2
     - 1.72%, 1.41%
     - 0.36%
   * - 4.8 um
     - 2
     - 1.67%, 1.29%
     - 0.34%
   * - 6.72 um
     - 3
     - 1.55%, 1.30%
     - not run

Change
------

Each M8 strap over a partition's M6 strap gets a second 0.48 um strap of its net beside
it, on the side away from the other net, at the same 0.096 um gap (commit ``b69bf8f``). A
single strap of 0.5 um or more would break the M8 spacing table at the pair's gap. The M7
feed lines, the M9 straps, the vias and the partition's grid are as in release 1.3, so the
bump and feed points, and the ``power.sources`` of both levels, are unchanged. The feed
lines take 40 of the roughly 1,200 usable M7 tracks of each column step, as before.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Grid
     - Power
     - Top VDD, VSS
     - Partition VDD, VSS
   * - release 1.3
     - release 1.3 (284.3, 33.7 mW)
     - 1.80%, 1.41%
     - 0.30%, 0.30%
   * - release 1.3
     - 1.2 GHz estimate (341.3, 40.5 mW)
     - 2.16%, 1.69%
     - 0.36%, 0.36%
   * - release 1.4
     - release 1.3
     - 1.44%, 1.18%
     - 0.30%, 0.30%
   * - release 1.4
     - 1.2 GHz estimate
     - 1.72%, 1.41%
     - 0.36%, 0.36%

With the top's own cells spread evenly over every tap instead, the new grid read 1.80%
and 1.68% at the 1.2 GHz estimate, with the worst point at a corner end cap. The router's
rule check found no marker in four windows of the new grid (a partition's middle, a channel
and the top and bottom edges); the whole die is checked by the sign-off runs of both grades
(R20). Both grades are built on this grid.
