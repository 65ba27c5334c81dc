R10: release 1.1 candidate, figures recorded at 774ce18
========================================================

R10 is ``make signoff THREADS=8 SIGNOFF="signoff run -j 14 --record"`` in the
working checkout at ``774ce18``, with both levels rebuilt from ``7b397bb``'s
constraints (42 min 12 s, exit status 0). The partition's sign-off run began at
``7b397bb``; the one commit after it changes only the top's testbench. The
``--record`` option wrote the figures that moved into ``runs/signoff.csv``, so
``record`` was not applicable in this run only. The verdicts::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The report excerpts are ``reports/r10_mxe_part_signoff.txt`` and
``reports/r10_mxe_top_signoff.txt``. No check failed or was skipped. The
checks that were not applicable are those of R9 (``frozen``, ``antenna``,
``rebuilt``, ``faults``, and ``levels`` at the partition) and ``record``.

What moved and why
------------------

The partition's layout is the one of release 1.0 (the same DEF). The ``shift``
mode now leaves scan enable free, and the views are written with it free, so
the partition's views carry scan enable's arcs. The top's synthesis read the
new views and gave the same netlist, but its timing-driven placement reads
them too, so the top's layout changed from the floorplan on.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (release 1.0)
     - R10
     - Why
   * - ``mxe_part`` timed endpoints
     - 19,388
     - 23,882
     - scan enable's paths to every scan flop and clock gate are timed in ``shift``
   * - ``mxe_top`` timed endpoints
     - 25,484
     - 30,941
     - the same at the top, with the partitions' scan enable pins
   * - ``mxe_top`` setup slack at SS
     - +43.9 ps
     - +33.0 ps
     - new placement (see below)
   * - ``mxe_top`` hold slack at FF
     - +7.5 ps
     - +7.5 ps
     - unchanged to 0.1 ps (7.544 against 7.480)
   * - ``mxe_top`` power, cell area, wire length
     - 285.7 mW, 3,856 µm², 429,581 µm
     - 285.8 mW, 3,849 µm², 426,195 µm
     - new placement
   * - ``mxe_top`` placed cells
     - 23,109
     - 23,338
     - new placement
   * - ``mxe_top`` IR drop, VDD and VSS
     - 1.81%, 1.42%
     - 1.81%, 1.42%
     - unchanged

The top's worst setup path now runs from ``u_part3``'s ``sts_valid`` output to
``u_drain.sts_valid_q[3]``, from the north row past the south row to the drain
strip. Its top net carries eleven buffers, among them a hold cell
(``HB1xp67``) and five ``BUFx2`` rebuffers in series, about 540 ps from the
partition pin to the capture flop at SS. It is met, and no ECO was made.

Flat timing
-----------

``make flat-timing`` read the top's resolved ``func`` file of each corner,
whose reference registers are those of the top's own sign-off run (for ``clk``
``u_column1.south_b[74]`` at SS, ``u_drain.gen_entry[7].data_q[3]`` at TT and
``u_column2.north_b[29]`` at FF), and judged every path::

  flat timing: passed, setup slack 9.6 ps and hold slack 22.8 ps at SS
  flat timing: passed, setup slack 212.5 ps and hold slack 11.7 ps at TT
  flat timing: passed, setup slack 291.5 ps and hold slack 8.1 ps at FF

.. list-table::
   :header-rows: 1

   * - Worst port path
     - Slack
     - From
     - To
   * - input, setup at SS
     - +27.6 ps
     - ``res_ready``
     - ``u_drain.level[3]``
   * - input, hold at FF
     - +9.2 ps
     - ``op_data[889]``
     - ``u_input.gen_column[2].south_q[105]``
   * - output, setup at SS
     - +222.9 ps
     - ``u_sequencer.op_ready``
     - ``op_ready``
   * - output, hold at FF
     - +10.5 ps
     - ``u_drain.res_data[22]``
     - ``res_data[22]``

The worst flat path at SS is the ``sts_valid`` path above, at +9.6 ps against
the top's own +33.0 ps, since flat timing traces the partition's output through
its netlist rather than its view. With release 1.0's layouts and the same
files, flat timing read +25.5 ps at SS and +8.1 ps at FF on all paths, and the
port paths that read -0.4 ps and -11.6 ps with the flat mean read +34.5 ps and
+10.0 ps. The self-test (200 ps more hold uncertainty) failed on hold at
-191.9 ps, as it must.

Hand-off
--------

``make handoff`` wrote the twelve resolved files. Every reference register
matched the sign-off run's record, and every file timed exactly as its mode's
own files (``func`` at the top: +33.0339 ps setup at SS, +7.5444 ps hold at FF;
``shift``: +3,829.0 ps setup at SS, limited by scan enable). ``make
handoff-selftest`` saw the wrong record stop the generator and the file without
``opr_valid``'s input delays fail on that port.

Benches and mutants
-------------------

Both benches passed in the sign-off command's runs with the access-schedule
checks (partition 7 of 7 items, top 16 of 16). At the top the mutant runs
caught every mutant of both draws. In the partition one mutant of the control
draw survives, number 92: ``mxe_writeback`` with the condition of
``done_first`` inverted. The done registers are read only in cycles with a
pass end, where the mutant holds what it loaded one edge earlier, the values of
beat 30 of the same pass. Beats 30 and 31 carry the same pass, buffer and
first and last markers, so every value used is the same, and these are plain
enabled registers, so no macro access changes. Only an operand stream whose
beat 31 does not follow beat 30 of the same pass could expose it, and the
interface requires beats 0 to 31 in order.

Before ``774ce18`` the top bench's ``reset_core`` run failed in the
four-state simulator ("operand beat accepted with no valid beat offered"),
while it passed in the sign-off command's two-state runs: the reset task
emptied the source queue before the source process had counted the beat taken
at the same edge. With the fix, all 12 top runs and the 3 partition runs pass
in the four-state simulator (seed 1).

Project scripts
---------------

The scan shift of 5 and 37 chains, the four-state reset runs, the access
schedule self-test (3 of 3 broken copies fail), the project's checks and their
12 bad inputs all passed.
