R2: partition routed to GDS and its first whole sign-off run
=============================================================

Commit ``fa6a12e`` for the layout (RTL of ``804f753``, constraints of
``d72ac13``) and ``74aaa66`` for the sign-off configuration with the feed
points. ``make part`` at eight threads took the partition from the floorplan
to its views in 47 s: clock tree 8 s, routing 10 s, fill and checks 2 s, GDS
7 s, views 7 s. The sign-off run (``signoff run signoff/mxe_part.toml -j 4``)
took 15 min 10 s.

Clock tree and routing
----------------------

The tree builder balanced the nine SRAM clock pins with the registers, so they
were left on the register tree: at SS they arrive at 290 to 302 ps against
registers at 285 to 302 ps. Global routing ended with no overflow and
detailed routing (M2 to M6) with no marker. About 2,300 hold buffers went in,
mostly on scan links and SRAM inputs. The hold margin is 8 ps rather than 6,
because at 6 ps the sign-off timer read the ``ring_in_valid`` port path at
5.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (extracted)
     - Sign-off
   * - Setup WNS at SS
     - +31.6 ps
     - +41.6 ps
   * - Hold at FF
     - +9.8 ps
     - +10.0 ps
   * - Clock skew / port skew
     - -
     - 14.9 ps / 8.3 ps
   * - Clock pin slew
     - 38.7 ps at SS
     - 26.2 ps at TT (limit 60)
   * - ``clk`` mean register arrival SS / TT / FF
     - 293.9 / - / 157.9 ps
     - 292.3 / 206.6 / 157.5 ps
   * - Placed cells, utilization
     - 28,129 with taps, 55.2%
     - 26,438, 55.2%
   * - Power, static IR drop
     - -
     - 57.4 mW, 0.74% (5.1 mV)

Sign-off report
---------------

Twenty-six checks passed, among them slack (36 items), clocks, electrical,
crossings, equiv, rtl, routing, grid, power, ir, drc, lvs, coverage (100% of
lines, 99.5% of branches) and mutants (100% and 85%). Two failed::

  FAIL  gatesim      5 of 6 items passed, 574 s
          fail final/test=tile: fails from seed1, seed2, seed3, ones: BENCH FAIL [cycle 37312]
          before core reset CORRECTED: register 00 reads 00000000, expected 00000001
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for mxe_part: run once with --record, and commit it
  SIGNOFF FAIL mxe_part (not signed off): 26 passed; failed: gatesim, record

The ``tile`` run that failed on the final netlist is a newer version of the
partition bench, edited during the run, which adds a core reset in the middle
of a drain; it passes on the synthesized netlist and on the RTL, and the
equivalence checks of the final netlist pass. Its cause is being traced and is
listed as open. Antennas were not judged, since the kit's LEF has no antenna
rules, and DRC ran on 36 of the 156 windows with 15,055 markers in rules that
stock blocks break too.
