R12: the base of release 1.2, with spare cells
==============================================

R12 rebuilt both levels with the spare-cell clusters in their base layers
and the RTL of release 1.1 unchanged, and ran the sign-off command on them
with ``--record``. The flow is that of commit ``c6c90ca``, and the run was
made at ``a37f2ed``, whose changes after ``c6c90ca`` touch neither level's
base build nor its sign-off configuration. We ran ``make part top`` (3 min
32 s, ``THREADS=8``) and then ``make signoff-base SIGNOFF="signoff run -j 14
--record"`` (35 min 4 s). The verdicts::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The report excerpts are ``reports/r12_mxe_part_signoff.txt`` and
``reports/r12_mxe_top_signoff.txt``. No check failed. ``record`` was not
applicable because the run wrote its figures into ``signoff.csv``. The
other checks that were not applicable: ``frozen`` (the base freezes
nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
rebuilt view is listed), ``faults`` (no planted fault in the base
configurations) and, at the partition, ``levels`` (it holds no hardened
block). The project's layout gate and its self-test (now 12 broken copies)
and the floorplan, SLVT and withdrawn-shape checks passed on the placed
partition.

Base record
-----------

Tools: the router 0.25.0 (source ``a6fef608b6be``) and synthesis 0.19.0
(source ``058d8684d804``), as ``tools/README.rst`` lists them with the rest,
and the sign-off command 1.6d. Every layout stage ran at eight threads. The hashes, which ``eco/base.sha256`` holds and ``make``
checks before any ECO stage:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``mxe_part/final/mxe_part.odb``
     - ``bf4d155a274f928171013e8f88a3c257ef25ee81021910c9f970428a8fbfb30c``
   * - ``mxe_part/final/mxe_part.def``
     - ``ac9b386a21cf266f11afbbbec86e60fdfb05d3c274ef39798a64983fadb76081``
   * - ``mxe_top/final/mxe_top.odb``
     - ``9ff8a899ee2b03ddb077b14b852b1028b81cc3507e2074ebcd4e7ff783bedc7e``
   * - ``mxe_top/final/mxe_top.def``
     - ``f71280b03cb72fcbefb16d98e045476a63718de1560e961932794e3d988f6eb0``

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxe_part`` R11
     - ``mxe_part`` R12
     - ``mxe_top`` R11
     - ``mxe_top`` R12
   * - Setup slack at SS
     - +42.4 ps
     - +27.5 ps
     - +33.0 ps
     - +86.4 ps
   * - Hold slack at FF
     - +8.7 ps
     - +8.5 ps
     - +7.5 ps
     - +6.9 ps
   * - Power (TT, workload)
     - 33.9 mW
     - 34.0 mW
     - 285.8 mW
     - 286.7 mW
   * - Static IR drop (worst rail)
     - 0.31%
     - 0.30%
     - 1.81%
     - 1.81%
   * - Cells synthesized
     - 21,853
     - 21,853
     - 12,610
     - 12,587
   * - Cells placed, spares and their ties included
     - 26,632
     - 26,699
     - 23,338
     - 23,080
   * - Spare and tie cells
     - 0
     - 285 (266 and 19)
     - 0
     - 255 (238 and 17)
   * - Cell area
     - 4,115.2 µm²
     - 4,138.4 µm²
     - 3,848.8 µm²
     - 3,906.4 µm²

What moved, and why:

- The spares are fixed before the timing-driven placement, so both levels
  were placed and routed anew around them. The partition's worst setup path
  is now ``u_core.u_writeback.product_load`` to lane 5's accumulator
  (+27.5 ps, 15 ps less than 1.1's worst path). It is met with no ECO.
- The top's synthesis reads the partition's views, which moved with the
  partition's new layout, so it gave 23 cells fewer. Its worst setup path
  is now ``res_ready`` into the drain's ``outstanding`` count (+86.4 ps).
  1.1's worst, ``sts_valid`` from ``u_part3`` through 11 buffers, is no
  longer the worst on the new placement.
- The partition's cell area rose by 23.2 µm², the spares and the repairs of
  the new placement together. The spare flops have tied clocks and draw no
  clock power.
- The die, core, timed endpoints, exceptions and the SRAMs' figures did not
  move.

Not run in R12: flat timing, the hand-off and the scan and reset
simulations, which ``make signoff`` now runs on the ECO design (R13 and
R14).
