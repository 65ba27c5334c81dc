R6: make signoff from a fresh clone
===================================

``make signoff THREADS=8 SIGNOFF_CORES=14`` ran in a fresh clone of commit
``664a239`` with an empty build folder: both levels from their sources to GDS
and views, the project's scripts on the final layouts, the sign-off command at
the partition and then at the top, and the hand-off.

The project's scripts::

  flat timing: passed, setup slack 3.4 ps at SS
  flat timing: passed, hold slack 8.6 ps at FF
  flat timing: FAILED, hold slack -191.4 ps at FF        (self-test, as required)
  scan shift: 5 chains passed                            (partition; the top's 37 likewise)
  9 of 9 bad inputs caught

The reserved-track, floorplan, SLVT, operand-stage and withdrawn-shape checks
passed on the final layouts, and the four-state reset runs found every control
output known. Flat setup fell from +31.6 ps (R3) to +3.4 ps with the top's
denser supply grid of R5, and stays positive.

The sign-off command ended::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN mxe_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Both record checks now compare against ``runs/signoff.csv`` and pass, so the
rebuilt layouts repeat the recorded figures within 2%. The whole target took
about 27 minutes and ended with exit status 0.
