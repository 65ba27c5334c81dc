========
Bank map
========

The engine's architecture put the accumulator banks in the ``fakeram7_64x256`` single-port
macro. The memory release withdraws that shape for yield, so we rebuild the banks from the
``fakeram7_128x64`` and ``fakeram7_256x32`` single-port macros. The flow runs
on a copy of the kit without the withdrawn shape, and the project's check fails on any
instance of it in any netlist at either level. Every latency of the specification stays as
it was.

New map
=======

A 128x64 is exactly one tile buffer deep (128 rows) and two 32-bit lanes wide. Four of
them hold the eight data lanes of one buffer, and eight hold both buffers. The checksum
lane of both buffers is 2 x 128 words of 32 bits, which fills one 256x32.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 52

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
     - checksum lane (lane 8) of both buffers, address = {u, row} = 128u + row

Each partition thus holds nine macros, 72 in the block. Their area is
8 x 361.2 + 351.1 = 3,240 µm², 28% of the partition's estimated outline.

The accesses fall on the banks as follows.

* Compute reads a row of its buffer early in each pass and writes it back at the end. In
  the first K-block of a tile block it only writes.
* The checker reads one row of all five macros of its buffer per cycle, 288 bits.
* A correction is one 64-bit write of bank 4u + j/2, with the other lane of the pair taken
  from the held row.
* The drain reads half rows. Half 0 (lanes 0 to 3) is banks 4u and 4u+1, half 1 (lanes 4
  to 7) is banks 4u+2 and 4u+3.

Consequence for the 256x32
==========================

The data banks of the two buffers are separate macros, so compute on one buffer never
meets the checker or the drain on the other. The 256x32 is the exception, since it holds
the checksum lane of both buffers. While the checker reads buffer u, the next tile block is
in its first K-block on buffer 1-u and writes its checksum lane once per pass. Those writes
wait in a six-entry queue and go to the macro in cycles without a checker read, so the
check still reads one row per cycle. The queue and its bounds are described in
*Nonius-MXE specification*, section Checksum-lane macro.

Placement
=========

Every macro has all its pins on one edge, the left edge in R0, on M4. In each partition
the eight banks stand in two columns of four at the west and east edges, with their pins
facing inward.

* The west column is mirrored (MY), so that its pins face east. It holds lane pairs 0 and
  1 of both buffers (banks 0, 1, 4 and 5).
* The east column is placed R0, with its pins facing west. It holds lane pairs 2 and 3 of
  both buffers (banks 2, 3, 6 and 7).
* The 256x32 stands upright at the south middle beside the checker and the reduction
  tree, with its pin edge toward the checker.

Every row gather therefore takes two banks from each side and the checksum lane from the
south, and the two drain halves come from opposite sides. A column of four banks is
86.4 µm high, which leaves room for keep-outs in the partition's 100 µm height, and the
two columns take 33.4 µm of its 115 µm width. The lane array fills the middle, with
operands entering from the north and the drain leaving south.
