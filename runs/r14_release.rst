R14: release 1.2 at 5225296
===========================

In a fresh clone of the release commit ``5225296`` with an empty build folder
and an empty HOME we ran ``make signoff THREADS=8 SIGNOFF_CORES=14
SIGNOFF="signoff run -j 14 --release"`` (56 min 43 s, exit status 0), so
that the sign-off command ran with the release bars on the ECO design at
both levels. The run rebuilt the base, which had the hashes of
``eco/base.sha256``::

  mxe_part/final/mxe_part.odb: OK
  mxe_part/final/mxe_part.def: OK
  mxe_top/final/mxe_top.odb: OK
  mxe_top/final/mxe_top.def: OK

It then made the ECO sources, resynthesized the changed RTL, derived and
applied the edit (8 spares wired, 5 pins moved, new rule on the 29 LAST
registers, 4,439 other registers unchanged), proved the edited netlist equal
to the changed RTL before routing, routed the 20 touched nets (0 router and
0 antenna violations) and wrote the views and GDS of both levels. The ECO
partition's final DEF and database are byte for byte those of R13. The
verdicts::

  SIGNOFF PASS mxe_part_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS mxe_top_eco: 31 passed; not applicable: frozen, antenna, rebuilt

The report excerpts are ``reports/r14_mxe_part_eco_release.txt`` and
``reports/r14_mxe_top_eco_release.txt``. No check failed or was skipped. The
record check compared each level's figures with ``runs/signoff.csv``,
written by R13, and passed 15 of 15 items at the partition and 18 of 18 at
the top. The partition's ``frozen`` check passed 7 of 7 items (0 cells
added, removed, resized or moved, 22 nets rerouted), and each level's
planted fault, the ECO sources built without the node's patch, failed the
bench. The checks that were not applicable, with the command's reasons:

- ``frozen`` (top only): the configuration freezes nothing. The command
  refuses a start whose content is the final layout itself, and the top's is
  the base's, so ``make eco-top-check`` held the top's database and DEF to
  the base's hashes instead, and passed.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no rebuilt view is listed.
- ``levels`` (partition only): the partition holds no hardened block.

The main figures are those of R13: setup +27.5 ps and +86.4 ps at SS, hold
+8.5 ps and +6.9 ps at FF, 34.0 mW and 286.7 mW, IR drop 0.30% and 1.81%
(VDD), 1.42% (VSS).

The project's scripts passed. The hand-off wrote the twelve resolved files,
every reference register matched the sign-off runs, every file timed as its
mode's own files, and the self-test saw both bad inputs fail. Flat timing on
every path read +22.9 ps of setup at SS and +8.1 ps of hold at FF (+14.5 ps
at TT), and its self-test failed on hold at -191.9 ps. The mask list found 8
changed layers in the partition (M2, V1, V2, M3, V3, M4, V4, M5) and none in
the top's own layers, and its self-test gave 15 of 15 cases as expected. The
ECO edit's self-test saw the edit refuse the edited netlist and an empty
spare map. The scan shift of 5 and 37 chains, the seven four-state reset
runs (the RTL runs on the ECO sources), the access-schedule self-test (3 of
3 broken copies fail) and the project's checks (12 of 12 bad inputs caught)
passed. ``make handoff`` wrote ``COMMIT`` as ``5225296``.

CI (``.ci/run``, which calls ``make ci``) passed in 13 min 38 s from a fresh
clone of ``5225296`` with an empty HOME, its new steps included: the lock,
design and bench checks of both ECO configurations and the mask list's
self-test.
