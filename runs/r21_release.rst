R21: release 1.4 with the release bars, on a new machine
=========================================================

We ran ``make signoff THREADS=8 SIGNOFF="signoff run -j 14 --release"`` in a fresh clone of
``0b4349d`` with an empty build folder, on a machine set up anew (86 min, exit status 0,
beside CI and another layout run). It built both grades from ``rtl/`` to GDS and signed
each off with the release bars:

::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mxe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS mxe_part_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mxe_top_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The excerpts are ``reports/r21_*_release.txt``. The record check passed 15 of 15 items at
each partition and 18 of 18 at each top against R20's ``runs/signoff.csv``, and every
figure of the four reports equals R20's to the digits recorded. The 1.0 GHz partition's
final DEF and database are still byte for byte those of R16 and R17 (SHA-256
``1368dcb671179e57…`` and ``01998db7f4be5fa8…``), so the layouts repeat on the new machine
at eight threads.

The ``lock`` check had nothing to compare, since the clone stood where no lock is. It
passed at all four configurations in the working checkout (3 of 3 items each), and the
next release run stands beside the lock.

The project's scripts passed for both grades: the hand-off (12 resolved files each, every
one timing as its mode's own files, ``COMMIT`` reading ``0b4349d``), flat timing at SS, TT
and FF with its self-test, the pin checks, 15 of 15 bad inputs caught, the scan shift of 5
and 37 chains, the four-state reset runs, the access-schedule self-test and all 16 runs of
both benches at 1.0 and 0.833 ns. The floorplan check of the 1.2 GHz partition passed at
its bound of 60% that ``765b860`` set.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure (R21, equal to R20)
     - ``mxe_part``
     - ``mxe_top``
     - ``mxe_part_1g2``
     - ``mxe_top_1g2``
   * - Setup slack at SS
     - +41.5 ps
     - +34.3 ps
     - +22.9 ps
     - +8.7 ps
   * - Hold slack at FF
     - +7.1 ps
     - +6.8 ps
     - +8.1 ps
     - +7.9 ps
   * - Flat timing, setup at SS and hold at FF
     -
     - +29.0, +8.1 ps
     -
     - +10.5, +4.2 ps
   * - Power at TT on the workload
     - 33.75 mW
     - 284.40 mW
     - 41.12 mW
     - 347.44 mW

R21 left the item of ``tb/pending`` open: the 1.2 GHz top's two ring-node spare clusters
stand at x 59.940 and 63.342 µm against 57.132 µm in the 1.0 GHz grade. R22 closes it.
