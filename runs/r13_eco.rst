R13: the metal-only ECO of release 1.2, figures recorded
=======================================================

R13 ran the ECO stages on the base of R12 and the sign-off command on the
ECO design, with ``--record``: ``make signoff-part-eco signoff-top-eco
SIGNOFF="signoff run -j 14 --record"`` (40 min 30 s, at ``a6661ca`` with the
configuration changes below), then ``make handoff handoff-selftest
scripts-final``. The verdicts::

  SIGNOFF PASS mxe_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS mxe_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, record

The report excerpts are ``reports/r13_mxe_part_eco_signoff.txt`` and
``reports/r13_mxe_top_eco_signoff.txt``. No check failed in these runs.
``record`` was not applicable because the run wrote the figures of the two
new configurations into ``signoff.csv``. ``frozen`` is not applicable at the
top, whose configuration has no frozen table (below).

The ECO
-------

The edit (``build/mxe_part_eco/edit/edit.txt``) was derived from the base's
routed netlist. The checks of ``flow/mxe_part/eco_edit.py``::

  eco edit: base rule holds on 29 LAST registers, 4468 registers recorded
  eco edit: 8 spares wired, 5 pins moved, new rule on 29 LAST registers, 4439 other registers unchanged
  eco: 8 spares wired, 20 nets touched, 8 new

It found the hold term (the AND of the inverted event valid and the ring
reset) on one net, the address 0x03 decode as two products of the read
multiplexer, and the event valid read by the class bits through an inverter
that also feeds logic outside LAST. So the class bits' pins moved to a new load
net, rather than that inverter's input, and the other 27 bits follow through
the hold term's inverse. The spares are seven of cluster 01 and one of
cluster 00, both beside the ring node. The equivalence checker proved the
edited netlist, before routing, equal to the changed RTL (verdict
EQUIVALENT, exit 0). The incremental route took 9 s,
with 0 router violations and 0 antenna violations. The sign-off command's
frozen figures: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0, ``nets_rerouted`` 22, two more than the 20 nets whose
wires were destroyed.

The mask list of the partition: 8 changed layers, M2, V1, V2, M3, V3, M4, V4
and M5, and no front-end layer, cell instance or cell definition changed.
The top's own layers and its eight partition placements are unchanged.

Findings on the way
-------------------

- The first ECO sign-off failed ``frozen`` on M1 to M5 with 21 changes
  each. The table's ``layers`` lists the layers held to the start, not those
  left free, so the partition's table now has none and keeps ``ports``,
  ``clock_tree``, ``placement``, ``base_layers``, ``pins``, ``pin_order`` and
  ``outline``. The same run failed ``gatesim`` because ``make eco-part`` did
  not yet build the resynthesized netlist of ``files.synth``. Both were
  fixed before R13.
- For the top, the command refused the copy of the base DEF as the frozen
  start: ``frozen.start is the final layout itself``. It compares content,
  and the top's layout is the base's byte for byte. The top's configuration
  therefore has no frozen table, and ``make eco-top-check`` holds the top's
  database and DEF to the hashes recorded for the base.
- The edit first chose spares of grid cluster 02, nearest to LAST's
  registers, and the router refused to disconnect a pin of a dont_touch tie
  net (ODB-0372). The edit now takes spares of the ring node's clusters
  first, and opens a tie net only for the move.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mxe_part`` base (R12)
     - ``mxe_part_eco``
     - ``mxe_top`` base (R12)
     - ``mxe_top_eco``
   * - Setup slack at SS
     - +27.5 ps
     - +27.5 ps
     - +86.4 ps
     - +86.4 ps
   * - Hold slack at FF
     - +8.5 ps
     - +8.5 ps
     - +6.9 ps
     - +6.9 ps
   * - Power (TT, workload)
     - 34.0 mW
     - 34.0 mW
     - 286.7 mW
     - 286.7 mW
   * - Static IR drop
     - 0.30%
     - 0.30%
     - 1.81%, 1.42%
     - 1.81%, 1.42%
   * - Cells synthesized (``files.synth``)
     - 21,853
     - 21,939 (the changed RTL)
     - 12,587
     - 12,587
   * - Cells placed
     - 26,699
     - 26,699
     - 23,080
     - 23,080
   * - Wire length
     - 208,924 µm
     - 209,030 µm
     - 421,126 µm
     - 421,126 µm

The ECO's hold slack is 0.03 ps better than the base's, and its wire length
106 µm longer, from the rerouted nets. The ECO partition's Liberty views differ
from the base's in a few table values, and its LEF is the same.
