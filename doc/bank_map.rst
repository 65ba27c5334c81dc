========
Bank map
========

The engine's architecture put the accumulator banks in the ``fakeram7_64x256``
single-port macro (64 words of 256 bits, 33.25 x 46.8 µm in the kit's views). The memory
release withdraws that shape for yield, so we build the banks from the ``fakeram7_128x64``
and ``fakeram7_256x32`` single-port macros of the kit. Every latency of the specification
stays as it was.

New map
=======

Each partition holds two tile buffers u = 0 and 1 of 128 rows, with eight 32-bit data
lanes and one checksum lane each.

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 54

   * - Macro
     - Size
     - Count
     - Contents and address
   * - ``fakeram7_128x64``
     - 16.72 x 21.6 µm
     - 8
     - bank 4u+g holds lane 2g in bits [31:0] and lane 2g+1 in bits [63:32] of tile buffer
       u, address = row
   * - ``fakeram7_256x32``
     - 8.36 x 42.0 µm
     - 1
     - the checksum lane (lane 8) of both buffers, address = {u, row} = 128u + row

We chose the 128x64 for the data because it is exactly one buffer deep and two lanes wide.
Four of them hold one buffer, so the buffers never share a data macro, and compute on one
buffer never meets the checker or the drain on the other. A checker row read takes the
four banks of its buffer in one cycle, a correction is one 64-bit write of bank
4u + j/2, and each drain half is two banks (lanes 0 to 3 in banks 4u and 4u+1, lanes 4 to
7 in 4u+2 and 4u+3).

The checksum lane of both buffers is 2 x 128 words of 32 bits, which fills one 256x32
exactly. This makes the 256x32 the one macro that compute and the checker can both want in the same cycle. Checker reads have
priority, and compute's writes wait in a six-entry queue, as described in *Nonius-MXE
specification*, section Checksum-lane macro.

Each partition holds nine macros, 72 in the block, which cover 3,240 µm² or 24% of the
partition's core.

Placement
=========

Every macro has all its pins on one edge, the left edge in R0, on M4. The eight banks
stand in two columns of four at the west and east edges with their pins facing inward, and
the 256x32 stands upright at the south middle beside the checker and the reduction tree.
Every row gather therefore takes two banks from each side and the checksum lane from the
south, and the two drain halves come from opposite sides. A column of four banks is
86.4 µm of the core's 108.0 µm height, and the two columns take 33.4 µm of its 123.8 µm
width.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Macro
     - Orientation
     - Lower left corner (µm)
     - Banks, south to north
   * - west column, lane pairs 0 and 1
     - MY
     - x 1.08, y 8.64 to 79.92
     - 5, 1, 4, 0
   * - east column, lane pairs 2 and 3
     - R0
     - x 108.182, y 8.64 to 79.92
     - 7, 3, 6, 2
   * - ``u_core.u_csum.u_ram`` (256x32)
     - R0
     - x 58.806, y 2.16
     -

The banks of a column stand 23.76 µm apart. The positions are those of R8's partition.

Check
=====

The flow runs on a copy of the kit made at run time without the withdrawn shape's views
(``flow/platform.mk``), so no stage can place it. ``scripts/check_withdrawn_macro.py``
fails on any instance of ``fakeram7_64x256`` in a netlist or DEF, and make runs it on the
netlists and layouts below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Netlists and layouts read
   * - ``checks-part``
     - the partition's synthesized and placed netlists and its placed DEF
   * - ``checks-top``
     - the top's synthesized netlist
   * - ``checks-final``
     - both levels' final netlists and DEFs
   * - ``checks-selftest``
     - a netlist and a DEF in ``tests/cases`` that hold the shape, each of which must fail

``make ci`` runs the first, second and fourth, and ``make signoff`` the third and fourth.
The check found no instance at any stage of either level in R3, and none in the final
netlists and layouts of R8.
