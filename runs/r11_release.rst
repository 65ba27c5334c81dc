R11: release 1.1 at dae272f
===========================

In a fresh clone of the release commit ``dae272f`` with an empty build folder
we ran ``make signoff THREADS=8 SIGNOFF_CORES=14`` (51 min 28 s, exit status
0), and then in the same clone ``signoff run -j 14 signoff/mxe_part.toml
--release`` (8 min 22 s) and ``signoff run -j 14 signoff/mxe_top.toml
--release`` (30 min 2 s), each with its own ``--out``. The verdicts::

  make signoff   SIGNOFF PASS mxe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff   SIGNOFF PASS mxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  --release      SIGNOFF PASS mxe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  --release      SIGNOFF PASS mxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The report excerpts are ``reports/r11_mxe_part_signoff.txt``,
``reports/r11_mxe_top_signoff.txt``, ``reports/r11_mxe_part_release.txt`` and
``reports/r11_mxe_top_release.txt``. No check failed or was skipped. The checks
that were not applicable, with the command's reasons:

- ``frozen``: the configuration freezes nothing (no ECO is part of the release).
- ``rebuilt``: no rebuilt view is listed.
- ``antenna``: the kit has no antenna rules.
- ``faults``: no planted fault is listed.
- ``levels`` (partition only): the partition holds no hardened block.

The record check compared each level's figures with ``runs/signoff.csv``,
written by R10, and passed 15 of 15 items at the partition and 18 of 18 at the
top. Every figure of both reports repeated R10's exactly, except the bench's
simulation time, so no figure was recorded again. The main figures are those
of R10:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxe_part``
     - ``mxe_top``
   * - Setup slack at SS
     - +42.4 ps
     - +33.0 ps
   * - Hold slack at FF
     - +8.7 ps
     - +7.5 ps
   * - Setup slack in ``shift`` at SS
     - +4,689.6 ps
     - +3,829.0 ps
   * - Power (TT, workload)
     - 33.9 mW
     - 285.8 mW
   * - Static IR drop, VDD and VSS
     - 0.31% (worst rail)
     - 1.81%, 1.42%
   * - Cells synthesized, placed
     - 21,853, 26,632
     - 12,610, 23,338
   * - Die area
     - 13,878 µm²
     - 142,898 µm²

The project's scripts passed as in R10. The hand-off wrote the twelve resolved
files, every reference register matched the sign-off runs, every file timed
as its mode's own files, and the self-test saw both bad inputs fail. Flat
timing on every path read +9.6 ps of setup at SS and +8.1 ps of hold at FF
(+11.7 ps at TT), and its self-test failed on hold at -191.9 ps. The scan
shift of 5 and 37 chains, the four-state reset runs, the access-schedule
self-test (3 of 3 broken copies fail) and the project's checks (12 of 12 bad
inputs caught) passed. ``make handoff`` wrote ``COMMIT`` as ``dae272f``.

CI (``.ci/run``, which calls ``make ci``) passed in 12 min 18 s from a fresh
clone of ``dae272f`` with an empty HOME.
