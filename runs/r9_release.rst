R9: release 1.0 at d2dd0b2
==========================

In a fresh clone of the release commit ``d2dd0b2`` with an empty build folder
we ran ``make signoff THREADS=8 SIGNOFF_CORES=14`` (30 min 22 s, exit status
0), and then in the same clone ``signoff run -j 14 signoff/mxe_part.toml
--release`` (4 min 50 s) and ``signoff run -j 14 signoff/mxe_top.toml
--release`` (20 min 55 s), each with its own ``--out``. The verdicts::

  make signoff   SIGNOFF PASS mxe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff   SIGNOFF PASS mxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  --release      SIGNOFF PASS mxe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  --release      SIGNOFF PASS mxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The report excerpts are ``reports/r9_mxe_part_signoff.txt``,
``reports/r9_mxe_top_signoff.txt``, ``reports/r9_mxe_part_release.txt`` and
``reports/r9_mxe_top_release.txt``. No check failed or was skipped. The checks
that were not applicable, with the command's reasons:

- ``frozen``: the configuration freezes nothing (no ECO is part of the release).
- ``rebuilt``: no rebuilt view is listed.
- ``antenna``: the kit has no antenna rules.
- ``faults``: no planted fault is listed.
- ``levels`` (partition only): the partition holds no hardened block.

The record check compared each level's figures with ``runs/signoff.csv``,
written by R8, and passed 15 of 15 items at the partition and 18 of 18 at the
top; every figure repeated R8's exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxe_part``
     - ``mxe_top``
   * - Setup slack at SS
     - +42.4 ps
     - +43.9 ps
   * - Hold slack at FF
     - +8.7 ps
     - +7.5 ps
   * - Power (TT, workload)
     - 33.9 mW
     - 285.7 mW
   * - Static IR drop, VDD and VSS
     - 0.30%, 0.31%
     - 1.81%, 1.42%
   * - Cells synthesized, placed
     - 21,853, 26,632
     - 12,610, 23,109
   * - Die area
     - 13,878 µm²
     - 142,898 µm²

The partition's IR drop is lower than in R8 (0.40%) because its sources now
follow the final grid's 380 feed points a rail. The project's scripts passed as
in R8: flat timing +25.5 ps at SS and +8.1 ps at FF between registers, the
scan shift of 5 and 37 chains, every control output known in each four-state
reset run, and 12 of 12 bad inputs caught. ``make handoff`` wrote the views of
both levels with ``COMMIT`` reading ``d2dd0b2``.

CI (``.ci/run``, which calls ``make ci``) passed in 10 min 16 s from a fresh
clone of ``d2dd0b2`` with an empty HOME.
