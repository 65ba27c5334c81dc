R8: make signoff from a fresh clone, SIGNOFF PASS at both levels
=================================================================

``make signoff THREADS=8 SIGNOFF_CORES=14 SIGNOFF="signoff run -j 14 --record"``
ran in a fresh clone of commit ``da2ae12`` with an empty build folder. It took
28 min 46 s and ended with exit status 0. The ``--record`` option wrote the
figures of both levels into ``runs/signoff.csv``, since R7's changes moved
power, area and slack beyond the 2% that the record check allows against R6.
The sign-off command ended (``reports/r8_mxe_part_signoff.txt``,
``reports/r8_mxe_top_signoff.txt``)::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` was not applicable in this run only, as it wrote the figures that it
compares against. ``frozen``, ``rebuilt`` and ``faults`` have nothing listed,
the kit has no antenna rules, and the partition holds no hardened block for
``levels``.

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
     - 0.40%, 0.40%
     - 1.81%, 1.42%
   * - Cells synthesized, placed
     - 21,853, 26,632
     - 12,610, 23,109
   * - Mutants caught (all, control)
     - 100%, 85%
     - 96.7%, 100%
   * - Branch coverage
     - 99.6%
     - 99.7%

The project's scripts passed::

  flat timing: passed, setup slack 25.5 ps at SS
  flat timing: passed, hold slack 8.1 ps at FF
  flat timing: FAILED, hold slack -191.9 ps at FF        (self-test, as required)
  scan shift: 5 chains passed after 2166 edges
  scan shift: 37 chains passed after 6008 edges
  reset: every control output known                      (each run of both levels)
  12 of 12 bad inputs caught

The floorplan, reserved-track, SLVT (0% at both levels), operand-stage (3
register stages) and withdrawn-shape checks passed on the final layouts, and
``make handoff`` ended the run with ``check-views`` and the operand pin list
matching the final DEF. Flat timing judges register paths. Port paths read
-0.4 ps of setup at SS and -11.6 ps of hold at FF in the flat run, whose port
delays count from a register found across both levels; each level's own
sign-off run times its ports and passes them.

The layouts are those of R7: the final DEFs, views and clock reports of the
clone equal those of the working tree byte for byte, and both levels' figures
repeat R7's.

After the run, the partition's IR sources (``signoff/mxe_part_power.toml``,
written by ``make power-sources-part`` from the top's floorplan) were written
again for the feed lines of R7, 380 points a rail in place of 180. The
partition's IR check alone then read 0.30% on VDD and 0.31% on VSS, against
0.40% with the old points.
