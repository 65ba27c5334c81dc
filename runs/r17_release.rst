R17: release 1.3 at 6957dfb
===========================

In a fresh clone of the release commit ``6957dfb`` with an empty build folder we ran
``make signoff THREADS=8 SIGNOFF="signoff run -j 14 --release"`` (52 min 3 s, exit status
0), so that the sign-off command ran with the release bars at both levels. The run built
both levels from ``rtl/`` to GDS, and their final databases and DEFs are byte for byte
those of R16 (SHA-256 of the partition's DEF ``1368dcb671179e57…``, database
``01998db7f4be5fa8…``, the top's DEF ``2252ba0a51cf3855…``). The verdicts::

  SIGNOFF PASS mxe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The report excerpts are ``reports/r17_mxe_part_release.txt`` and
``reports/r17_mxe_top_release.txt``. No check failed or was skipped. The record check
compared each level's figures with ``runs/signoff.csv``, written by R16, and passed 15 of
15 items at the partition and 18 of 18 at the top; ``levels`` at the top passed on the
partition's run of the same GDS and RTL. The checks that were not applicable, with the
command's reasons:

- ``frozen``: the configuration freezes nothing (release 1.3 is a full-layer re-spin).
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no rebuilt view is listed.
- ``levels`` (partition only): the partition holds no hardened block.
- ``faults``: no project fault is listed.

The main figures are those of R16: setup +41.5 ps and +32.2 ps at SS, hold +7.1 ps and
+7.4 ps at FF, 33.7 mW and 284.3 mW, IR drop 0.30% and 1.80% (VDD), 1.41% (VSS).

The project's scripts passed:

- The hand-off wrote the twelve resolved files, every reference register matched the
  sign-off runs, every file timed as its mode's own files, and the self-test saw both bad
  inputs fail. ``COMMIT`` reads ``6957dfb``. Its views, netlists, GDS, pin lists and spare
  maps equal R16's; the SPEFs differ only in their date line, and the resolved files in
  the SPEF's hash on their first line and in the order of two derate lines.
- Flat timing on every path: +26.2 ps of setup at SS, +8.0 ps of hold at FF (+15.1 ps at
  TT); its self-test failed on hold.
- The pin check: 360 partition and 1,272 top pins at the places of ``doc/mxe_part_pins.csv``
  and ``doc/mxe_top_pins.csv``, and the 1,044 north-edge pins at those of
  ``doc/operand_pins.csv``.
- The project's checks (14 of 14 bad inputs caught), the scan shift of 5 and 37 chains, the
  seven four-state reset runs, the access-schedule self-test, and all 16 runs of both
  benches at 1.0 ns and at 0.833 ns.
