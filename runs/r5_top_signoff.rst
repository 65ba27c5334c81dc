R5: the top's whole sign-off runs and its supply drop
=====================================================

Three whole runs of ``signoff run signoff/mxe_top.toml -j 14`` followed the
fixes of R3, each about 24 minutes, most of it DRC on 292 windows of 10 um.
The last, at ``2a3f11f``, ends (``reports/r5_mxe_top_signoff.txt``)::

  SIGNOFF OPEN mxe_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup +13.8 ps at SS, hold +7.9 ps at FF and 474 mW.

First run (``51eafba``): 27 checks passed, among them DRC, LVS, slack, gatesim
(24 of 24), equiv, rtl, crossings, mutants and levels. Three failed::

  FAIL  structure    5 of 6 items passed
          fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[36]
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 6.3927 % (at most 1.5), 44.7 mV at u_part6 (333.951, 68.397)
  ERROR record       runs/signoff.csv has no row for mxe_top

The two drivers came from the reordered ring chain, whose net from
``u_part7``'s ring scan output kept the port's name; the stitching now renames
it.

Supply drop
-----------

The top is fed at the chip's micro-bumps (``flow/mxe_top/power_sources.tcl``)
and draws 474 mW, of which 411 mW are the 72 SRAMs: each counts its Liberty
power and the 3 mW or 2 mW that the limits add. The solver reports each
partition at one node near its centre, and the busiest M6-to-M7 via over a
partition carries 2.95 mA against 0.45 mA on average, so the partitions'
current is drawn near their centres rather than over their straps.

.. list-table::
   :header-rows: 1

   * - Grid and sources
     - VDD drop
     - VSS drop
   * - M8 0.8 um every 10.8 um a rail, M9 1.6 um every 21.6 um; one point a bump, 43.2 um grid
     - 6.39%
     - 6.37%
   * - M8 over every partition M6 strap, as wide; M9 4 um
     - 5.42%
     - 5.35%
   * - as above with M9 8 um and each bump a 16.2 um pad on its strap
     - 4.39%
     - 4.39%
   * - M9 2 um every 6 um; square 16.2 um pads on every strap of their rail, rails alternating every 21.6 um
     - 4.10%
     - 3.48%

The first change removed the 5.4 um runs along single-track M7 feed lines
that half of the joins to the partitions' M6 straps had taken. The 8 um M9
straps of the third row broke the kit's M9 maximum width of 2 um in the
second whole run::

  FAIL  drc          3 of 4 items passed
          fail rule/M9.W.5: 49 of 'Max. width of M9 : 2000nm' at (350.76, 135.51) in mxe_top ...

so M9 is now dense 2 um straps. The drop stays above the 1.5% share and is
listed in ``signoff/pending`` with this cause.
