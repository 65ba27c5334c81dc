R16: release 1.3's re-spin of both levels, signed off with the figures recorded
================================================================================

Release 1.3 rebuilds both levels from the RTL that carries release 1.2's LAST rule, with
every pin placed by script. R16 is ``make signoff THREADS=8 SIGNOFF="signoff run -j 14
--record"`` in the working tree at commit ``cc88df7`` (only ``doc/integration.rst`` edited
and uncommitted, which no stage reads). It ran in 46 min 25 s and ended with every step
passed:

::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  handoff: every resolved file times as its mode's own files, 12 modes and corners
  flat timing: passed, setup slack 26.2 ps and hold slack 27.8 ps at SS
  flat timing: passed, setup slack 215.0 ps and hold slack 15.1 ps at TT
  flat timing: passed, setup slack 298.7 ps and hold slack 8.0 ps at FF
  bench period: all 16 runs of both benches passed at 1.0 ns
  bench period: all 16 runs of both benches passed at 0.833 ns
  signoff: the sign-off command and the project's scripts ran at both levels

``record`` is not applicable in a ``--record`` run: it wrote 13 figures of the partition and
16 of the top to ``runs/signoff.csv``. The sign-off excerpts are in
``reports/r16_mxe_part_signoff.txt`` and ``reports/r16_mxe_top_signoff.txt``, flat timing in
``reports/r16_flat_timing.txt`` and the hand-off comparisons in
``reports/r16_handoff_constraints.txt``. The project's scripts also passed: the pin check
(360 and 1,272 pins at their listed places, and release 1.2's 1,044 north-edge pins), the
bad-input cases (14 of 14 caught), the scan shift of 5 and 37 chains, the four-state reset
runs on RTL and netlists, the access-schedule self-test and every bench run at 1.0 and
0.833 ns.

Against release 1.2
-------------------

Release 1.2's figures are those of its ECO design (R13), whose layouts are those of its
base (R12) but for 20 rerouted nets in the partition.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - ``mxe_part`` 1.2
     - ``mxe_part`` 1.3
     - ``mxe_top`` 1.2
     - ``mxe_top`` 1.3
   * - Setup slack at SS (sign-off)
     - +27.5 ps
     - +41.5 ps
     - +86.4 ps
     - +32.2 ps
   * - Hold slack at FF (sign-off)
     - +8.5 ps
     - +7.1 ps
     - +6.9 ps
     - +7.4 ps
   * - Flat timing, every path: setup at SS, hold at FF
     -
     -
     - +22.9, +8.1 ps
     - +26.2, +8.0 ps
   * - Hold cells (instances named ``hold*`` by the repair, final DEF)
     - 2,584
     - 2,585
     - 2,981
     - 2,908
   * - Power at TT on the workload
     - 34.0 mW
     - 33.7 mW
     - 286.7 mW
     - 284.3 mW
   * - Static IR drop, worst rail, against the share
     - 0.30% of 0.75%
     - 0.30% of 0.75%
     - 1.81% of 2.25%
     - 1.80% of 2.25%
   * - Synthesized cells
     - 21,939 (changed RTL)
     - 21,939
     - 12,587
     - 12,589
   * - Placed cells (sign-off), spares and ties among them
     - 26,699, 285
     - 27,160, 285
     - 23,080, 255
     - 22,273, 255
   * - Spare clusters, spares and ties
     - 19, 266 and 19
     - 19, 266 and 19
     - 17, 238 and 17
     - 17, 238 and 17
   * - Cell area
     - 4,138 µm²
     - 4,187 µm²
     - 3,906 µm²
     - 3,770 µm²
   * - Tile turnaround, check latency (top bench)
     -
     -
     - 4,160, 4 cycles
     - 4,160, 4 cycles

Die, core, macro places, channels, grid, timed endpoints and exceptions did not change.

What moved, and why
-------------------

- The partition's synthesis is that of the changed RTL of release 1.2 (21,939 cells, the
  count that release 1.2 resynthesized as the ECO's reference); release 1.2's layout was
  its base's (21,853) with eight spares wired.
- Every pin is now placed by ``flow/common/pins.tcl``, so both levels were placed and
  routed anew around new partition pins and new result, ring and scan pins at the top (see
  *Nonius-MXE integration*, section Pins moved against release 1.2). The top's north edge
  kept release 1.2's places.
- The partition's worst setup path is now from ``u_core.u_operand.beat_a[1]`` into lane 3's
  product register (+41.5 ps); release 1.2's was the write-back into a lane accumulator
  (+27.5 ps). The top's worst is ``res_ready`` into the drain's ``level`` count (+32.2 ps),
  as in release 1.2 (+86.4 ps there). The port budget is unchanged; the capture registers'
  clock arrives about 84 ps before the mean clock arrival that the input delay counts from
  (flow final report), and the drain sits under the new result pins at the middle of the
  south edge.
- The partition's hold slack fell by 1.4 ps, to +7.1 ps at FF on ``scan_in[0]`` into the
  error event's tile number, within the 8 ps margin to which the flow repairs.
- Flat setup rose from +22.9 ps to +26.2 ps; its worst path is the top's ``res_ready`` path.

Runs before R16
---------------

The first builds with the pins by script were judged at the flow's own final stage.

- The top's final stage stopped on its clock pin slew check: 67.9 ps against 60 ps at the
  south row's partition ``clk`` pins (``u_part4`` to ``u_part7``). The partition's ``clk``
  pin, now at the middle of its north edge (x 60.348 µm, from 40.380 µm), lay 35 µm from the
  tree's root buffer, and the wire raised the pin's load in the SS view from 1.7 to
  4.9 fF. The column trunk that drives each north and south pin pair across the north
  partition on M7 could not hold the south pins' slew. Each partition clock pin now has a
  ``BUFx12`` just inside it (``buffer_clock_pins`` in ``flow/common/clock.tcl``), which gave
  1.3 fF, and the top's worst clock pin slew fell to 49.2 ps. The partition's flow setup
  slack fell from +54.0 to +25.8 ps with the new tree.
- The top then closed at +14.7 ps in the flow, on ``u_part3``'s ``sts_class[1]`` into the
  drain. The output drove 17.5 fF of unbuffered M7 across ``u_part7`` with 151 ps of slew,
  and the repair put eight buffers and hold cells at one spot in the south strip. A 20 fF
  output load in the partition's constraints alone changed nothing (+9.6 ps), since no
  limit asked for a stronger driver; with the load in synthesis too, the netlist needed a
  core of 123.93 µm at 52%, beyond the frozen 123.822 µm, and the floorplan stopped.
  ``constraints/mxe_part_layout.sdc`` now gives the layout stages alone a 20 fF load and a
  50 ps slew limit on ``drn_valid``, ``drn_data``, ``sts_valid`` and ``sts_class``. The
  partition's flow slack rose to +36.0 ps, the top's to +22.7 ps, and the worst path into
  the drain's status registers to +301.6 ps (the top's final layout, slow corner,
  ``report_checks`` to ``u_drain.sts*``).
- A partial sign-off of both layouts (timing, logic and layout checks) passed before R16:
  +41.5 ps and +32.2 ps of setup, +7.1 ps and +7.4 ps of hold.

Pins against release 1.2
------------------------

``flow/common/pin_list.py`` wrote the pin lists of release 1.2's final DEFs (its base as
built from ``5225296``, with the hashes of its base record; the ECO kept every pin) and
compared R16's final DEFs with them
(``--against``); ``reports/r16_top_pins_against_1.2.txt`` and
``reports/r16_part_pins_against_1.2.txt`` list every moved pin. At the top, none of the
1,044 north-edge pins moved and 227 of the other 228 moved along their edges; in the
partition 358 of 360 moved. *Nonius-MXE integration*, section Pins moved against release
1.2, gives the ranges.

Not run in R16: the sign-off of a release (``--release``), which R17 runs from a fresh
clone.
