R22: one place for the ring node's spares in both grades
=========================================================

Release 1.4 keeps release 1.3's spare clusters in both grades. R20 and R21 left one item of
``tb/pending`` open on that. The top put its two clusters at the ring node's registers
after a first placement of its own netlist, and each grade's netlist places those
registers differently:

.. list-table::
   :header-rows: 1

   * - Cluster
     - 1.0 GHz grade
     - 1.2 GHz grade, R21
   * - ``spare_c00``
     - (57.132, 245.160) µm
     - (59.940, 245.160) µm
   * - ``spare_c01``
     - (57.132, 245.700) µm
     - (63.342, 245.160) µm

Fix
---

The top's spare script now takes the ring node's centre as a fixed point, (58.839,
242.275) µm. That is the centroid of the 76 ``u_node`` registers at the 1.0 GHz grade's
first placement, which we printed from R21's build. The window search sees only fixed cells,
macros and clusters placed before, so the same centre gives the same windows in both
grades. Rebuilt with it, the 1.0 GHz top's placed DEF and spare map are byte for byte
R21's.

The spare maps of both levels are now committed as lists (``doc/mxe_part_spares.csv``,
``doc/mxe_top_spares.csv``, written by ``flow/common/spare_list.py`` from the 1.0 GHz
grade's final maps), and ``make handoff`` holds each grade's final maps to them, as it does
the pin lists. CI holds the placed partition's map to its list. On R21's 1.2 GHz top map
the check fails (30 spares differ), and the two clusters cut from that map are its bad
input in ``tests/cases``.

Run
---

R22 rebuilt the 1.2 GHz top from placement on, in a working tree that held the change
committed as ``93090d7``, from R21's synthesized netlist, floorplan and partition views, at
eight threads, and ran
``signoff run -j 10 signoff/mxe_top_1g2.toml --record``:

::

  SIGNOFF PASS mxe_top_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The excerpt is ``reports/r22_mxe_top_1g2_signoff.txt``. Then ``make GRADE=1g2 handoff
handoff-selftest scripts-final`` passed, with every spare of both levels at its listed
place and 17 of 17 bad inputs caught.

The new fixed cells change every later step of that top's placement, so its figures moved
by chance as much as by cause. The routed stage came out better at each step but the
clock tree's:

.. list-table::
   :header-rows: 1

   * - ``mxe_top_1g2``
     - R21
     - R22
   * - Setup after the tree, after global-route repair, after routing (flow, ps)
     - -68.4, -30.5, +1.3
     - -139.4, -4.8, +14.3
   * - SLVT swap
     - 2 cells, to +8.0 ps
     - no cell
   * - Setup at SS, hold at FF (sign-off)
     - +8.7, +7.9 ps
     - +16.8, +6.8 ps
   * - Flat timing, setup at SS and hold at FF
     - +10.5, +4.2 ps
     - +13.2, +8.1 ps
   * - Placed cells, hold buffers
     - 27,518, 4,596
     - 24,682, 3,712
   * - RVT, LVT, SLVT
     - 17,080, 10,436, 2
     - 15,153, 9,529, 0
   * - Power at TT on the workload
     - 347.4 mW
     - 347.2 mW
   * - Static IR drop, VDD and VSS
     - 1.75%, 1.43%
     - 1.75%, 1.43%

The record check does not apply to a recording run. ``runs/signoff.csv`` now holds R22's
figures for ``mxe_top_1g2`` and R20's for the other three configurations. The release run
that follows rebuilds every level from a fresh clone.
