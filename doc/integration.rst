======================
Nonius-MXE integration
======================

Nonius-MXE is handed to the chip as one hard block, ``mxe_top``, which holds eight
placements of the hardened partition ``mxe_part`` and 72 SRAM macros. It is built on ASAP7
in two speed grades from one RTL, with ``clk`` at 1.0 GHz or at 1.2 GHz and a ring clock
``ring_clk`` at 100 MHz in both. These notes give what a chip that places 128 of these
blocks needs to place, supply, clock, constrain and test each of them, and every figure is
for one block. The ports and their protocols are given in *Nonius-MXE interface*.

The figures are those of release 1.5.2, from run R38, for each grade unless another run is
named. R38 ran ``make signoff`` with ``--record`` in a fresh clone at commit ``e62627b``.
It gave SIGNOFF PASS at both levels of both grades, and both hand-offs, their self-tests
and the project's scripts passed. The release bars were not run for release 1.5.2 (see Open
items). Release 1.5 changed the clock schedule, the partition's minimum input delays and
the scan order, and with them every layout. Release 1.5.2 changed the reset value of the
top's configuration and status crossings, and the partition balance and S1 gate tolerance
of the top's tree stage, and with them the top's synthesized netlist, layouts and views in
both grades. It also made S1's clock gates LVT in the 1.2 GHz grade and added a hold ECO
stage to the top's flow (see Clocks). The partitions' RTL, netlists, layouts and views are
release 1.5's (R26), byte for byte, and R38's 1.0 GHz top is R33's, byte for byte. Where a
passage below names R26, it gives release 1.5's figure, which R38 repeated for the
partitions, and where it names R23, release 1.4's.

Speed grades
============

Release 1.5.2 builds one RTL twice, release 1.3's with the new reset value of the top's
two crossings. Modules, cells, LEF macros and GDS cells are named ``mxe_part`` and
``mxe_top`` in both grades, so the chip takes either grade by its views alone, with the
same outline, pins and supply grid. Each grade's top is built, timed and signed off on its
own grade's partition views. In R38, as in R33, the partition's LEF is the same file in
both grades, byte for byte release 1.4's. A top with an SLVT cell has SLVT implant
obstructions (``SLVTN`` and ``SLVTP``) over the whole block in its LEF. In R38 neither
grade's top has one, and the two grades' top LEFs are the same file.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * -
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - ``clk`` period in ``func``
     - 1,000 ps
     - 833 ps
   * - Sign-off configurations
     - ``mxe_part``, ``mxe_top``
     - ``mxe_part_1g2``, ``mxe_top_1g2``
   * - Build folders
     - ``build/mxe_part``, ``build/mxe_top``
     - ``build/mxe_part_1g2``, ``build/mxe_top_1g2``
   * - Hand-off
     - ``build/handoff`` (``make handoff``)
     - ``build/handoff_1g2`` (``make handoff GRADE=1g2``)

``make signoff`` builds and signs off both grades, the 1.0 GHz grade first. Every other
target takes ``GRADE=1g2`` for the 1.2 GHz grade.

The following are the same in both grades:

* function and cycle counts (a tile block of one K-block every 4,160 cycles, a check
  latency of 4 cycles, three register stages from the operand pins to the multiplier
  inputs)
* the outline (533.52 x 267.84 µm, partition 125.982 x 110.16 µm), the macro places,
  channels and strips, and every spare cell, held to the committed spare lists
  ``doc/mxe_part_spares.csv`` and ``doc/mxe_top_spares.csv`` in each grade's hand-off (see
  Spare cells)
* every signal pin, held to the committed pin lists ``doc/mxe_top_pins.csv`` and
  ``doc/mxe_part_pins.csv`` in each grade's hand-off
* the supply grid, the bump points and the partition feed points
* the modes ``func`` and ``shift``, with both clocks at 100 MHz in ``shift`` and
  ``ring_clk`` at 100 MHz in ``func``
* the port budgets as absolute figures (450 ps on the operand stream, 400 ps on the result
  stream, 4 ns on the ring)

The grades differ in the core period, the threshold flavours and the power that the
sign-off counts for each SRAM (3.0 mW per ``fakeram7_128x64`` and 2.0 mW per
``fakeram7_256x32`` at 1.0 GHz, 3.6 mW and 2.4 mW at 1.2 GHz). Their timing views, clock
insertion delays, reference registers, hold buffers, power, leakage and drop differ with
them.

The 1.0 GHz grade maps to RVT first and LVT where time is short. The 1.2 GHz grade's
partition takes the 1.0 GHz grade's synthesized netlist with every cell but the 64 clock
gates moved to its LVT twin, because synthesis at 833 ps grew the partition beyond its
frozen core (run R18). The twins share footprints, so the floorplan is unchanged. Its top
is synthesized at 833 ps and then moved to LVT in the same way, and its tree stage makes
S1's four column gates LVT (see Clocks). The repairs in layout give slack back in RVT. A
scripted stage after routing (``flow/common/slvt_swap.tcl``) moves the cells of paths that
still miss to SLVT, at most 20% of a level's cells, against the limit of 25% at each level
and for the block (*Nonius-MXE specification*, section Cell and kit rules). In R38 it moved
no cell of the top and, as in R26, none of the partition (in R33 it moved one cell of the
top, in R20 two). In release 1.5 the partition's synthesized netlist is release 1.4's in
both grades, and its layouts follow the new clock schedule.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Figure (R38)
     - Level
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - Setup slack at SS, sign-off
     - partition
     - +46.0 ps
     - +23.2 ps
   * -
     - top
     - +45.8 ps
     - +17.9 ps
   * - Hold slack at FF, sign-off
     - partition
     - +8.9 ps
     - +8.8 ps
   * -
     - top
     - +1.2 ps
     - +1.4 ps
   * - Power at TT on the workload
     - partition
     - 33.7 mW
     - 41.2 mW
   * -
     - block (top's run)
     - 284.3 mW
     - 346.9 mW
   * - Leakage power at TT
     - partition
     - 1.17 mW
     - 1.18 mW
   * -
     - top's own cells
     - 0.005 mW
     - 0.019 mW
   * -
     - block
     - 9.33 mW
     - 9.47 mW
   * - Static IR drop, worst rail, against the share
     - partition
     - 0.30% of 0.75%
     - 0.37% of 0.75%
   * -
     - top
     - 1.44% of 2.25%
     - 1.75% of 2.25%
   * - Placed cells
     - partition
     - 25,239
     - 28,331
   * -
     - top
     - 21,677
     - 22,047
   * -
     - block
     - 223,589
     - 248,695
   * - Hold buffers
     - partition
     - 718
     - 722
   * -
     - top
     - 1,356
     - 1,764
   * - RVT, LVT and SLVT cells
     - partition
     - 21,974, 3,265, 0
     - 15,927, 12,404, 0
   * -
     - top
     - 20,202, 1,475, 0
     - 14,400, 7,647, 0
   * -
     - block
     - 195,994, 27,595, 0
     - 141,816, 106,879, 0
   * - SLVT share (limit 25%)
     - partition
     - 0%
     - 0%
   * -
     - top
     - 0%
     - 0%
   * -
     - block
     - 0%
     - 0%
   * - Mean ``clk`` insertion delay of the views, SS, TT and FF
     - partition
     - 295.1, 206.4, 156.2 ps
     - 326.3, 228.7, 172.6 ps
   * -
     - top
     - 432.6, 313.8, 244.9 ps
     - 472.0, 340.6, 264.6 ps
   * - Flat timing, worst setup at SS
     - block
     - +38.0 ps
     - +9.4 ps
   * - Flat timing, worst hold at FF
     - block
     - +2.1 ps
     - +2.1 ps

The block's power is the top's sign-off figure, which counts each partition at the power
of its own run. The partition's leakage is almost all that of its nine SRAMs (1.16 mW),
and the block's is eight partitions and the top's own cells. Cells are counted as the
final cell report counts them, without fill, decap and taps, and the block's counts are
those of eight partitions and the top, as in the project's SLVT check. The ``ring_clk``
insertion delays are given under Clocks.

Hand-off views
==============

``make handoff`` brings the layouts and views of both levels of a grade up to date, holds
the views to the layouts (``make check-views``) and the committed pin lists to the final
DEFs (``make pin-check`` and ``make operand-pins-check``), and copies them into the
grade's hand-off folder, ``build/handoff`` or ``build/handoff_1g2``, one folder a level.
It writes the constraints of each mode and corner and compares each with the mode's own
files, as described below. It also writes the commit in ``COMMIT`` and a SHA-256 list of
every file in ``MANIFEST.sha256``. ``make signoff`` ends each grade with the same step and
its self-test. Both folders hold the same files under the same names. In R38 the 1.0 GHz
grade's ``COMMIT`` reads ``e62627b`` and the 1.2 GHz grade's ``e62627b-dirty``, because by
then the sign-off run's ``--record`` had written the 1.2 GHz top's new figures into
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - View
     - Files of each level
     - Written from
   * - GDS
     - ``mxe_top.gds``, ``mxe_part.gds``
     - the final DEF, merged with the cells' GDS (and, for the top, the partition's)
   * - LEF
     - ``mxe_top.lef``, ``mxe_part.lef``
     - an abstract of the final database, rewritten as described below
   * - Liberty
     - ``*_ss.lib``, ``*_tt.lib``, ``*_ff.lib``
     - the final database and the router's extraction of it, one corner a session, from
       constraints without a port driving cell
   * - Netlist
     - ``mxe_top.v``, ``mxe_part.v``
     - the final database, with scan chains
   * - SPEF
     - ``mxe_top.spef``, ``mxe_part.spef``
     - the sign-off command's extraction of the final routing, one file for SS, TT and FF
       (the kit has one set of RC rules)
   * - Constraints
     - ``constraints/``: one file for each mode and corner (``mxe_top_func_ss.sdc``)
     - each mode's own files, read as the sign-off command reads them and written back
       with every figure and reference register as a literal
   * - Pin lists
     - ``mxe_top_pins.csv`` and ``operand_pins.csv`` (top only)
     - copies of ``doc/mxe_top_pins.csv`` and ``doc/operand_pins.csv``, which the hand-off
       first holds to the top's final DEF

The chip takes the files in ``constraints/`` of the grade that it builds, one for each mode
that the sign-off command times (``func`` and ``shift``) at each of its corners (SS, TT and
FF). A mode's own files place every port delay at the register nearest the mean clock
arrival, which only a timing session of the layout can find, and they source a helper of
the sign-off installation. So each hand-off file is written by
``flow/common/resolve_constraints.tcl`` in an OpenROAD session of its own. The session
reads the level's final netlist with the Liberty files and parasitics that the level's
sign-off run read for that mode and corner, reads the mode's files as the sign-off command
does and writes back what the timer holds. Every figure is a literal in the units set on
the file's third line (ps and fF), every port delay names its reference register
(``-reference_pin``), and nothing is sourced. The first line names the generator, the mode
file and the layout, netlist and parasitics by the start of their SHA-256, and the second
names the reference registers.

The register nearest the mean moves with the parasitics and the Liberty files. The
sign-off command extracts its own parasitics, with other via resistances than the
router's SPEF, and reads the kit's sequential libraries without the conditions on the
clock gates' output arcs. On R10's layout, with the router's SPEF another ``clk`` register
of the partition was nearest in ``func`` at SS (``u_core.u_bank5.wdata_q[50]``, where the
sign-off run's was 0.77 ps from that mean). With the kit's libraries another one was
nearest in ``shift`` at SS while that mode held scan enable at 1, as in release 1.0
(``u_core.u_injection.active_entry[0][88]``). The router's own version of
the helper chose another register even with the sign-off run's parasitics, so the files
are written in OpenROAD. The generator stops unless each clock's reference register is the
one that the level's sign-off run recorded for that mode and corner, and unless that run
read the same DEF. On R38's layouts every one matched in both grades, and in each grade
the reference registers are the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 9 10 7 42 32

   * - Grade
     - Level
     - Corner
     - ``clk`` reference register
     - ``ring_clk`` reference register
   * - 1.0 GHz
     - ``mxe_part``
     - SS
     - ``u_core.u_queue.g_entry[4].entry_q[29]$_DFF_P_``
     - ``u_node.u_port.frame_data[2]$_DFFE_PP_``
   * -
     -
     - TT
     - ``u_core.u_csum_lane.acc[18]$_DFF_P_``
     - ``u_inj.src_held[12]$_DFFE_PP_``
   * -
     -
     - FF
     - ``u_core.u_checksum_row.g_set[0].row_q[263]$_DFF_P_``
     - ``u_node.u_port.out_data[4]$_SDFF_PP0_``
   * -
     - ``mxe_top``
     - SS
     - ``u_drain.gen_entry[3].data_q[67]$_DFF_P_``
     - ``u_node.u_port.frame_data[29]$_DFFE_PP_``
   * -
     -
     - TT
     - ``u_checksum_row.pairs[505]$_DFF_P_``
     - ``u_node.u_port.out_data[2]$_SDFF_PP0_``
   * -
     -
     - FF
     - ``u_column3.south_b[30]$_DFF_P_``
     - ``u_node.u_port.out_data[2]$_SDFF_PP0_``
   * - 1.2 GHz
     - ``mxe_part``
     - SS
     - ``u_core.u_error_event.evt_data[2]$_DFFE_PP_``
     - ``u_node.u_port.frame_data[31]$_DFFE_PP_``
   * -
     -
     - TT
     - ``u_core.u_bank7.wdata_q[32]$_DFF_P_``
     - ``u_node.u_port.frame_data[2]$_DFFE_PP_``
   * -
     -
     - FF
     - ``u_core.u_writeback.old_data[72]$_DFF_P_``
     - ``u_node.uncorrectable_count[1]$_DFFE_PP_``
   * -
     - ``mxe_top``
     - SS
     - ``u_drain.gen_column[2].capture_q[65]$_DFF_P_``
     - ``u_node.u_port.frame_data[13]$_DFFE_PP_``
   * -
     -
     - TT
     - ``u_column1.north_b[122]$_DFF_P_``
     - ``u_node.u_port.address[4]$_DFFE_PP_``
   * -
     -
     - FF
     - ``u_input.s1_pass[4]$_DFF_P_``
     - ``u_node.u_port.frame_data[6]$_DFFE_PP_``

Each hand-off file is then read alone, with the hand-off netlist, in a new session of the
same kind, and the figures are compared with those of the session on the mode's own
files. These are the worst and total negative setup and hold slack, the counts that
``check_setup`` gives (unconstrained endpoints among them) and the worst setup and hold
slack of the paths through each port. Any difference, to 0.0001 ps, stops ``make handoff``.
On R38's layouts all twelve pairs of each grade gave the same figures, with the sign-off
runs' worst slacks in ``func`` (setup at SS and hold at FF).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level, ``func`` mode
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - ``mxe_top``, setup at SS and hold at FF
     - +45.8 ps, +1.2 ps
     - +17.9 ps, +1.4 ps
   * - ``mxe_part``, setup at SS and hold at FF
     - +46.0 ps, +8.9 ps
     - +23.2 ps, +8.8 ps

``make handoff-selftest`` gives each check a bad input, and in R38 it passed in both
grades. A sign-off record that names another ``clk`` register stops the generator, and the
partition's ``func`` file at SS without the input delays of ``opr_valid`` fails the
comparison on that port.

The router's own SDC is not part of the hand-off, since the sign-off command does not time
it (it leaves scan enable free, as the flow does).

The top's LEF has the outline, every signal pin on its edge and layer, VDD and VSS as pins
on M8 and M9 only, and obstructions over M1 to M9. The M7 obstruction leaves every
reserved track open (see M7 reservation), and the grid below M8 is covered by the
obstructions rather than given as pin shapes. The partition's LEF has its signal pins on
M4 and M5, VDD and VSS on M6, and obstructions over M1 to M6. The partition's LEF and
Liberty are the views with which the top of the same grade was built and timed. They are
written from the routed partition, one corner a session, from
``constraints/mxe_part_views.sdc`` (``constraints/mxe_part_1g2_views.sdc`` in the 1.2 GHz
grade), which puts no driving cell on any port, and the hand-off copies these same files.

Each library is named after its level and corner (``mxe_top_ss``), and its comment names
the corner, its voltage and temperature, and the database and SPEF that it was written
from, by the start of their SHA-256. That SPEF is the router's extraction of the same
routing, which differs from the hand-off SPEF in its via resistances. The top's SS views
written from R38's layouts read as follows, first the 1.0 GHz grade's and then the
1.2 GHz grade's.

.. code-block:: text

   corner SS at 0.63 V and 100 C, written from mxe_top.odb (sha256 a460a003ea16337b)
   and mxe_top.spef (sha256 1b438f23c7c11ba8)

   corner SS at 0.63 V and 100 C, written from mxe_top.odb (sha256 7aadefc7d5f47d6e)
   and mxe_top.spef (sha256 b80e4d07cbc6846a)

The corners are SS (0.63 V, 100 °C), TT (0.70 V, 25 °C) and FF (0.77 V, 0 °C). Every
signal pin of each LEF is a port of each of its libraries, and every port has a timing arc
(1,272 ports at the top and 360 in the partition, at all three corners, in both grades).
The views are written with ``scan_en`` free, so it has setup and hold arcs to ``clk`` and
``ring_clk`` (see Scan). VDD and VSS are not Liberty ports.

The kit ships no layout for ``fakeram7_128x64`` and ``fakeram7_256x32``. Both stay empty
cells of those names in the GDS, eight and one in every partition, and the chip must put
the memory layouts into them at its own merge. The kit also gives the SRAMs a typical
timing view only, which the partition's constraints derate by 10% instead of the 5% used
for the standard cells. So the SS and FF figures of paths through an SRAM, the power and
the IR drops below are estimates.

Outline and pins
================

The top is 533.52 x 267.84 µm with its long edges north and south. The partitions
(125.982 x 110.16 µm) are placed R0 in two rows of four, with their lower left corners at
x = 2.16, 136.56, 270.96 and 405.36 µm, at y = 133.92 µm for ``u_part0`` to ``u_part3``
and y = 15.12 µm for ``u_part4`` to ``u_part7``. The floorplan is described in
*Nonius-MXE specification*, section Outlines.

Every signal pin of both levels is placed by the pin scripts (``flow/common/pins.tcl``
with ``flow/mxe_part/pins.tcl`` and ``flow/mxe_top/pins.tcl``) on a track of its layer, in
a fixed order, and is fixed. The placer chooses none. The top's north edge is read from
``doc/operand_pins.csv`` (release 1.2's list) and every other pin of both levels is
computed from its order, its edge, a pitch in tracks and an anchor taken from the
floorplan. The places depend on the floorplan alone, so a grade or re-spin on the same
floorplan puts every pin in the same place, and both grades of release 1.5.2 have their pins
at the same places.

.. list-table::
   :header-rows: 1
   :widths: 10 52 10 28

   * - Edge
     - Pins
     - Layer
     - Span (µm)
   * - north
     - ``op_data``, ``op_valid``, ``op_ready``, ``clk``, ``rst_n`` (1,044), at release 1.2's
       places
     - M5
     - x 56.220 to 482.172
   * - south
     - ``res_ready``, ``res_valid``, ``res_last``, ``res_status[0:1]``, ``res_data[0:127]``,
       west to east, every sixth track, centred on the die (133)
     - M5
     - x 247.740 to 285.756
   * - west
     - ``ring_out_valid``, ``ring_out_data[0:7]``, ``ring_rst_n``, ``ring_clk``,
       ``ring_in_valid``, ``ring_in_data[0:7]``, south to north, every fifth track, centred
       on the channel between the rows (20)
     - M4
     - y 127.356 to 131.916
   * - east
     - ``scan_en`` and ``scan_in[0:36]`` centred beside the north strip, ``scan_out[0:36]``
       beside the south strip, south to north, every third track (75)
     - M4
     - y 252.252 to 257.580, y 6.060 to 11.244

Pin lists
---------

``doc/mxe_top_pins.csv`` lists every signal pin of the top (1,272) and
``doc/mxe_part_pins.csv`` every signal pin of the partition (360): name, edge, layer,
centre and size in µm. They are the pin contract. ``make pin-check`` holds both final
layouts to them and fails on any difference, the final checks and the hand-off run it, and
CI holds the placed partition to its list. ``flow/common/pin_list.py`` writes the lists
(``make pin-lists``, for a deliberate change only) and, with ``--against``, reports the
pins of a layout that lie elsewhere than in an earlier list. Each pin is 0.024 µm wide and
0.084 µm deep, against the die edge. In R38 the hand-off of each grade found all 360 and
1,272 pins of its layouts at their listed places, and the 1,044 north-edge pins at the
places of ``doc/operand_pins.csv``.

Pins moved against release 1.2
------------------------------

Release 1.2's top pins were chosen by the placer within their edges. Compared with release
1.2's final layout (``flow/common/pin_list.py --against``, run R16), none of the 1,044
north-edge pins moved, ``clk`` and ``rst_n`` among them, and no pin changed edge, layer or
size. 227 of the other 228 pins moved along their edges:

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 44

   * - Pins
     - Edge
     - Moved
     - By (µm)
   * - ``res_ready``, ``res_valid``, ``res_last``, ``res_status``
     - south
     - 5
     - -9.98 to -1.54 in x
   * - ``res_data``
     - south
     - 127 of 128
     - -111.36 to +25.06 in x
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_clk``
     - west
     - 10
     - -79.39 to -65.76 in y
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_rst_n``
     - west
     - 10
     - +17.81 to +94.85 in y
   * - ``scan_en``, ``scan_in``
     - east
     - 38
     - -12.82 to +10.99 in y
   * - ``scan_out``
     - east
     - 37
     - -7.54 to -1.30 in y

The partition's pins are inside the block and meet only the top's own wiring. All but two
of its 360 moved against release 1.2, by up to 53 µm along their edges (the
``scan_in`` pins), none across an edge.

Operand edge
------------

The operand pins follow the partition columns, so that each partition pair's B slices run
straight south. Partition p takes ``op_data[16+128p +: 128]``, the B columns 8p to 8p+7.
Over column c stands the slice of ``u_part{c}`` and then that of ``u_part{c+4}``, each in
ascending bit order from west to east. Within a slice, column j gives its 16 bits
together, ``op_data[16+16j +: 8]`` (B[2t][j]) and then ``op_data[24+16j +: 8]``
(B[2t+1][j]), least significant bit first. Adjacent pins are 0.096 µm apart on M5.

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 14 20

   * - Group
     - Pins, west to east
     - Partition
     - B columns
     - Pin x (µm)
   * - column 0
     - ``op_data[16]`` to ``[143]``
     - ``u_part0``
     - 0 to 7
     - 56.220 to 68.412
   * -
     - ``op_data[528]`` to ``[655]``
     - ``u_part4``
     - 32 to 39
     - 68.508 to 80.700
   * - column 1
     - ``op_data[144]`` to ``[271]``
     - ``u_part1``
     - 8 to 15
     - 189.372 to 201.564
   * -
     - ``op_data[656]`` to ``[783]``
     - ``u_part5``
     - 40 to 47
     - 201.660 to 213.852
   * - middle
     - ``op_data[0]`` to ``[7]``, ``op_valid``, ``clk``, ``rst_n``, ``op_ready``,
       ``op_data[8]`` to ``[15]``
     - top
     - A bytes
     - 257.148 to 258.972
   * - column 2
     - ``op_data[272]`` to ``[399]``
     - ``u_part2``
     - 16 to 23
     - 324.924 to 337.116
   * -
     - ``op_data[784]`` to ``[911]``
     - ``u_part6``
     - 48 to 55
     - 337.212 to 349.404
   * - column 3
     - ``op_data[400]`` to ``[527]``
     - ``u_part3``
     - 24 to 31
     - 457.692 to 469.884
   * -
     - ``op_data[912]`` to ``[1039]``
     - ``u_part7``
     - 56 to 63
     - 469.980 to 482.172

The list of the 1,044 north-edge pins with their x positions and layer is
``doc/operand_pins.csv``, release 1.2's list, kept unchanged. It was generated from
release 1.2's final top by ``flow/common/operand_pins.py``, and the top's pin script of
both grades reads it. ``make operand-pins-check`` fails when the built top's north edge
differs from it.

M7 reservation
==============

The top routes signals on M1 to M7 and its supply on M8 and M9, and it leaves every third
M7 track to the chip, which routes its own network wiring over the block on them.
M7 runs north to south at a 64 nm pitch from the die's first M7 track at x = 0.016 µm.
The reserved tracks are those with an index of 2 modulo 3, counted from that first track,
so the track at x = 0.144 µm and every 0.192 µm after it, 2,778 tracks over the whole
height of the die. The top's floorplan blocks them, and the top's signals and supply use
only the other two tracks of every three.

The abstract flow reads the reserved tracks back from the floorplan's M7 blockages and the
M7 track grid, and fails unless they are exactly every third track. It then cuts the LEF's
M7 obstruction into 2,779 strips between them, so that each reserved track keeps 0.032 µm
clear on either side of its 0.032 µm wire (an opening of 0.096 µm centred on the track).
On the views of R38's layouts, in both grades, ``make check-views`` found 2,778 of 2,778
reserved tracks open and all 5,558 other tracks obstructed over the die's height, with no
M7 pin shape.
M8 and M9 are obstructed over the whole block.

Clocks
======

``clk`` enters at the middle of the north edge (x 258.012 µm) and ``ring_clk`` on the west
edge (y 129.756 µm). The two clocks are asynchronous, and only the handshake crossings of
*Nonius-MXE specification*, section Crossings, join them. The top's tree serves its own
registers and the eight partition clock pins, and balances its registers to the
partitions' own insertion delay. The tree stage puts delay stages at the head of the earlier
side until, on global routes at FF, the partitions' registers are reached no later than the
top's registers and less than one stage before them. In R38 it stopped with them 10.8 ps
before the top's registers at 1.0 GHz and 4.9 ps before them at 1.2 GHz.

The table gives the mean clock arrival at the registers from the clock pin, midway between
early and late, from the clock reports written with the views (``clocks_*.rpt`` beside the
views in the ``abstract`` folder of each level's build folder), in R38. The views are
written without a driving cell, so the figures hold no driver delay. In the 1.0 GHz top
the mean is 5.5 ps later at FF and 4.8 ps later at SS than in release 1.4 (239.4 and
427.8 ps), and in the 1.2 GHz top it is 2.4 ps earlier at FF and 4.0 ps at SS (267.0 and
476.0 ps). The partitions' own mean is 8.8 and 3.2 ps later at FF than in release 1.4
(147.5 and 169.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 12 12 20

   * - Registers
     - Grade
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Worst clock pin slew at SS
   * - top, ``clk``
     - 1.0 GHz
     - 432.6
     - 313.8
     - 244.9
     - 52.5 ps
   * -
     - 1.2 GHz
     - 472.0
     - 340.6
     - 264.6
     - 51.1 ps
   * - top, ``ring_clk``
     - 1.0 GHz
     - 573.9
     - 422.2
     - 333.6
     -
   * -
     - 1.2 GHz
     - 583.9
     - 428.2
     - 336.8
     -
   * - partition, ``clk`` from its own pin
     - 1.0 GHz
     - 295.1
     - 206.4
     - 156.2
     - 39.6 ps
   * -
     - 1.2 GHz
     - 326.3
     - 228.7
     - 172.6
     - 38.3 ps
   * - partition, ``ring_clk`` from its own pin
     - 1.0 GHz
     - 125.7
     - 89.4
     - 68.7
     -
   * -
     - 1.2 GHz
     - 128.6
     - 91.2
     - 70.1
     -

The views show the scheduled groups only through their arcs. Inside the partition the
SRAMs are clocked 19.6 to 45.1 ps before the earliest register that launches into each of
them at FF and 37.5 to 92.2 ps at SS (1.2 GHz grade: 20.6 to 40.1 ps and 47.1 to 83.7
ps); the macros are not among the registers that the mean counts. At the top S1 is reached
13.8 ps before the top's mean at FF and 9.7 ps at SS (10.6 and 8.3 ps in the 1.2 GHz
grade), so the ``op_data`` hold arcs of the top's views ask for about 12 ps less than in
release 1.4 at 1.0 GHz, where S1 stood 2.0 ps before the mean. The tree stage feeds an S1
gate from a branch of its own (*Nonius-MXE specification*, section Clock schedule) when
its registers miss their aim on global routes by more than 5 ps at 1.0 GHz or 10 ps at
1.2 GHz. In R38 the gates of columns 0, 2 and 3 of the 1.0 GHz top are fed so, and no gate
of the 1.2 GHz top.
Every other port register of the top lies within 5% of the period of the mean at every
corner, as the sign-off's ``clocks`` check requires. The clock tree reports
(``make clock-report``, in ``build/clock_report`` and ``build/clock_report_1g2``) give
these figures for every group.

S1's four column gates (``u_input.gen_column[0..3].u_gate.u_icg``) are ``ICGx4`` in layout.
In the 1.2 GHz grade the tree stage makes them LVT (``GATE_FLAVOUR = L``), since their
``op_valid`` enable is that grade's shortest top path and an RVT gate's enable setup at SS
is about 20 ps longer. In the 1.0 GHz grade the variable is empty, and the gates keep the
flavour that the tree builder chose (in R38 LVT in columns 0, 1 and 3, RVT in column 2).

Within the top, the partitions' registers (the arrival at the partition pin plus the
partition's own figure) are reached later or earlier than the top's own registers as the
next table gives, from the top's partition clock report (``final/partition_clock.rpt`` in
the top's build folder) in R38. It is written in the final session with the flow
constraints, which put a driving cell on the clock ports, and it has no TT figure. Routed,
the partitions' registers stand later against the top's than on the tree stage's global
routes. Flat timing (below) includes these offsets.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Corner
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - ``clk``
     - SS
     - 19.4 to 30.9 ps later
     - 10.8 to 22.0 ps later
   * -
     - FF
     - 2.8 to 13.3 ps later
     - 1.7 ps earlier to 8.6 ps later
   * - ``ring_clk``
     - SS
     - 25.2 to 8.3 ps earlier
     - 41.2 to 25.3 ps earlier
   * -
     - FF
     - 12.9 ps earlier to 14.5 ps later
     - 11.1 to 0.8 ps earlier

Each partition clock pin (``clk`` and ``ring_clk``) drives a single ``BUFx12`` placed
inside it (``buffer_clock_pins`` in ``flow/common/clock.tcl``), which feeds the partition's
own tree. The top's tree therefore sees one buffer input at each partition clock pin,
wherever the partition's tree root lands. In the partition's SS view the pin load is
1.2 fF on ``clk`` in both grades and 2.2 fF on ``ring_clk`` (2.3 fF in the 1.2 GHz
grade). The ``ring_clk`` buffer was moved by the placer to about 12 µm south of its pin in
both grades, so about 1.1 fF of that load is wire. Without the buffer, the first builds of
release 1.3 (before R16, not rerun) had 4.9 fF on ``clk``, whose pin now stands at the
middle of the partition's north edge, and 67.9 ps of clock slew at the south-row partition
``clk`` pins, over the flow's limit of 60 ps. In R38 the worst clock pin slew at the top is
52.5 ps at SS in the 1.0 GHz grade and 51.1 ps in the 1.2 GHz grade.

The chip's tree should treat each block's ``clk`` and ``ring_clk`` pins as sinks whose
latency is the block's insertion delay above, for the grade that it places, as the top does
with its partitions. The Liberty views carry the delay in their arcs. With a driving cell
on the clock port the views would add about 25 ps to every arc, the top would balance to
that latency, and boundary hold that passes at each level would fail flat by about 22 ps
at FF (*Nonius-MXE specification*, section Clock plan), which is why both levels' views
are written without one.

Because the views time each level apart, we also time both levels flat, with the
partition's netlist and SPEF under each of its eight instances and the top's ``func``
constraints as handed off for each corner (``make flat-timing``, part of ``make
signoff`` in each grade). The port delays then count from the same reference register as
in the top's own sign-off run, and every path is judged, ports included, for setup and hold
at SS, TT and FF. The run fails on negative slack at any corner, and on setup at SS under
the grade's flat floor, +24.0 ps at 1.0 GHz and +5.5 ps at 1.2 GHz. Its self-test (``make
flat-timing-selftest``) has two cases that must fail. The first raises the hold uncertainty
until hold fails at FF. The second raises the setup uncertainty on ``clk`` so that the
worst slack at SS falls to half the floor, still positive. In R38 both cases failed as
required in both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 12 19 19 20

   * - Flat worst slack (R38)
     - Grade
     - SS
     - TT
     - FF
   * - Setup, all paths
     - 1.0 GHz
     - +38.0 ps
     - +216.1 ps
     - +303.9 ps
   * -
     - 1.2 GHz
     - +9.4 ps
     - +109.4 ps
     - +163.1 ps
   * - Hold, all paths
     - 1.0 GHz
     - +22.4 ps
     - +10.5 ps
     - +2.1 ps
   * -
     - 1.2 GHz
     - +9.8 ps
     - +5.5 ps
     - +2.1 ps
   * - Setup from inputs, to outputs
     - 1.0 GHz
     - +38.0 ps, +208.2 ps
     - +216.1 ps, +312.5 ps
     - +303.9 ps, +383.7 ps
   * -
     - 1.2 GHz
     - +10.0 ps, +102.3 ps
     - +109.4 ps, +196.7 ps
     - +163.1 ps, +244.0 ps
   * - Hold from inputs, to outputs
     - 1.0 GHz
     - +22.4 ps, +72.7 ps
     - +17.3 ps, +40.0 ps
     - +11.7 ps, +28.7 ps
   * -
     - 1.2 GHz
     - +15.3 ps, +50.7 ps
     - +17.7 ps, +29.4 ps
     - +7.9 ps, +25.3 ps

In the 1.0 GHz grade the top's own sign-off run gave +45.8 ps of setup slack at SS and
+1.2 ps of hold slack at FF, and the partition's +46.0 ps and +8.9 ps. The worst flat path
at SS runs from ``res_ready`` into the drain (``u_drain.level[1]``), at +38.0 ps, and the
worst inside the partitions, from ``u_core.u_operand.beat_b[42]`` to
``u_core.g_lane[2].u_lane.product_odd[13]`` of ``u_part0``, has +40.4 ps. The worst flat
hold path at FF runs from S1 into S2 (``u_input.gen_column[0].south_q[82]`` into
``u_column0.south_b[82]``), at +2.1 ps with the 8 ps of hold uncertainty counted, and the
worst from an input, ``ring_in_data[6]`` into ``u_node.u_port.address[6]``, has +11.7 ps.

In the 1.2 GHz grade the top's own run gave +17.9 ps and +1.4 ps, and the partition's
+23.2 ps and +8.8 ps. The worst flat path at SS runs from S1 into S2
(``u_input.gen_column[1].north_q[89]`` into ``u_column1.north_f[20]``), at +9.4 ps. The
``op_valid`` enable of S1's column 3 gate (``u_input.gen_column[3].u_gate.u_icg``), the
top's own worst path, has +15.3 ps flat, and the worst inside the partitions has +16.6 ps,
as in release 1.5. The worst flat hold path at FF runs from S1 into S2
(``u_input.gen_column[3].north_q[74]`` into ``u_column3.north_b[74]``), at +2.1 ps, and the
worst from an input, ``op_data[634]`` into ``u_input.gen_column[0].south_q[106]``, has
+7.9 ps.

Paths between the top's own registers are repaired to 2 ps after routing and port paths to
8 ps (*Nonius-MXE specification*, section Hold margin and flat timing), so the least hold of
both grades lies between the top's own registers. The partition's minimum input delays of
release 1.5 (*Nonius-MXE specification*, section Partition ports) hold flat in both grades.
The least flat hold at FF of a path through a partition pin is +32.0 ps at 1.0 GHz
(``scan_in[17]`` into a scan flop of ``u_part3``, with S2 into the partitions' operand
registers at +32.2 ps) and +27.3 ps at 1.2 GHz (S2 into the partitions' operand
registers), from ``hold_boundary_ff.rpt`` of each grade's flat timing. Flat timing reads
the router's extraction of both levels, and the sign-off runs their own.

The router's extraction reads some clock nets lighter than OpenRCX, the extractor whose
parasitics the sign-off command reads, and a path between two gated clock branches can then
show more hold in the flow than at sign-off. A hold ECO stage of the top
(``flow/mxe_top/eco_hold.tcl``) therefore runs in both grades after routing (after the
SLVT swap in the 1.2 GHz grade) and before fill. It times the routed top on OpenRCX's
extraction (``flow/common/rcx_extract.tcl``, with the kit's rules and the platform's via
resistances) and gives each end with less than ``ECO_HOLD_MARGIN`` (1.0 ps) of hold at SS
or FF its hold cells, which are placed and routed into the layout. The top is then
extracted again. A top with no such end passes unchanged. In R38 the stage found none in
the 1.0 GHz top (least +1.2 ps). In the 1.2 GHz top it found six
drain ends (``u_drain.res_data``, -0.24 to +0.99 ps) and added seven ``HB1xp67`` cells.

Port budgets and boundary
=========================

External delays count from the clock as it reaches the block's registers. The constraints
name a reference register near the mean arrival, so the chip's registers on the other
side are taken to be clocked at the same time as the block's. The delays are the same
absolute figures in both grades, so at 1.2 GHz they take a larger part of the 833 ps
period.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Ports
     - External delay
     - Note
   * - ``op_valid``, ``op_data`` in, ``op_ready`` out
     - 450 ps
     - ``op_ready`` is a register
   * - ``res_ready`` in
     - 400 ps
     -
   * - ``res_valid``, ``res_data``, ``res_last``, ``res_status`` out
     - 400 ps
     - every output is a register
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - 4 ns of 10 ns
     - on ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 40% of the period
     - 4 ns in ``shift``
   * - ``scan_en``
     - 40% of the period
     - 0 in ``func``, timed in ``shift`` (see Scan)
   * - ``rst_n``, ``ring_rst_n``
     - none
     - one period of their own clock to the synchronizer, no hold

The streams keep their functional budgets in ``shift``. At its boundary the block assumes
the following, and its sign-off runs use these values.

* Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_R``.
* Every output carries 4 fF.
* Minimum input and output delays are 0 ps.

The chip must keep its paths to and from each block within these external delays, both
the maximum and the minimum.

The partition's own port budgets (300 ps in, 250 ps out) lie inside the block, are the
same in both grades and are derived in *Nonius-MXE specification*, section Partition ports.
Since release 1.5 their minimum input delays differ by grade: 17 ps on ``opr_*`` and 26 ps
on the drain requests at 1.0 GHz, 12 and 13 ps at 1.2 GHz, as the top's drivers give them.
Also inside the block, a north partition's drain and status outputs (``drn_valid``,
``drn_data``, ``sts_valid``, ``sts_class``) cross the south partition on M7 to the top's
drain without a buffer. In release 1.4 the partition's signed-off and hand-off constraints
(both modes set ``top_loads 1`` for ``constraints/mxe_part.sdc``) put the top's load
on these outputs, 20 fF at a slew of at most 50 ps, as its layout constraints already did
in release 1.3. So the partition's sign-off times them as the top loads them. Synthesis
leaves the load out, because it grows the netlist beyond the frozen core
(*Nonius-MXE specification*, section Drivers and loads), and the views are written without
it. In R23 the partition's sign-off found at most 41.6 ps of slew on these outputs at SS
and a worst setup slack of +297.1 ps (40.8 ps and +170.1 ps in the 1.2 GHz grade). These settings
concern the partition's boundary inside the block and are not constraints for the chip.

Resets
======

Both reset pins are asynchronous and active low, and each enters a two-flop synchronizer
in its own domain. The minimum lengths below are derived in *Nonius-MXE specification*,
section Minimum reset lengths, and what each reset does is stated in *Nonius-MXE
interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum length
   * - ``rst_n`` alone
     - 4 ``ring_clk`` periods plus 8 ``clk`` periods (48 ns at 1.0 GHz, 46.7 ns in the
       1.2 GHz grade)
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` periods (80 ns)
   * - both, as at power-up
     - ``rst_n`` stays low until at least 5 ``ring_clk`` periods plus 8 ``clk`` periods
       (58 ns at 1.0 GHz, 56.7 ns in the 1.2 GHz grade) after ``ring_rst_n`` has fallen

After ``rst_n`` rises, ``op_ready`` stays low until the first configuration copy has been
applied, which needs ``ring_clk`` running.

Supply
======

The block takes its supply on M8 and M9, which are its pins in the LEF. The grid is the
same in both grades, and in R38 the supply wiring of the two grades' top layouts is
identical.

* M9 straps run north to south at the kit's widest M9 of 2 µm, a VSS and VDD pair every
  6 µm (the first centred at x = 5.16 µm and 8.16 µm), 88 of each rail.
* M8 straps of 0.48 µm run east to west, 97 of VDD and 98 of VSS. One lies over every M6
  strap of the partitions on its own rail, so that every join down to M6 is a via stack,
  and a second strap of the same rail lies beside it, on the side away from the other
  rail, at the same 0.096 µm gap. That gap allows M8 widths under 0.5 µm only, which is
  why each rail takes two straps rather than one wider strap.
* M6 and M8 both run east to west, so the top joins them with single-track M7 feed lines
  on free tracks beside the reserved ones, 19 pairs over each partition column and one
  pair in each channel, 6.72 µm apart, 79 lines of each rail.

The second M8 strap of each rail is new in release 1.4 (``flow/mxe_top/pdn.tcl``) and
applies to both grades. On release 1.3's grid, which had one strap of each rail in every
5.4 µm, the floorplan estimate put the top at 2.16% against its share of 2.25% for the
1.2 GHz grade's estimated 341 mW. Most of that drop was the run in M8 from the M9 straps
under the bumps to the middle of each partition (run R19). The bump points and the partition's feed points are
unchanged.

The IR-drop limit of 3% per rail is split between the levels because their drops add. The
partition's share is 0.75% and the top's 2.25%. The top takes the larger share because it
carries the whole block's current from the bumps through M9, M8 and the M7 feed lines,
while the partition measured 0.74% with free-running SRAM clocks (R4). The analyses
assume the sources below in both grades.

.. list-table::
   :header-rows: 1
   :widths: 11 33 9 24 23

   * - Level
     - Sources assumed
     - IR share
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - ``mxe_part``
     - the 380 M6-to-M7 via points of each rail (19 feed lines on 20 M6 straps), 6.72 µm
       apart
     - 0.75%
     - 0.30% on each rail (2.1 mV at ``u_core.u_bank6.u_ram``)
     - 0.36% VDD (2.5 mV at ``u_core.u_bank6.u_ram``), 0.37% VSS
   * - ``mxe_top``
     - micro-bumps with 16.2 µm square pads on the M9 straps of their rail, VDD and VSS
       alternating every 21.6 µm in x, each rail every 43.2 µm in y
     - 2.25%
     - 1.44% VDD (10.1 mV at ``u_part2``), 1.18% VSS
     - 1.75% VDD (12.3 mV at ``u_part2``), 1.43% VSS

On release 1.3's grid the top read 1.80% (VDD) at release 1.3's power (R16) and 2.19% in
the first build of the 1.2 GHz grade (R18).

The block's 3% starts at the micro-bumps, so the chip must deliver each rail to the bumps
over the block, with a bump plan at least as dense as the one assumed here, and keep its
own drop up to the bumps out of the block's share. The top's sign-off runs estimated the
block's power at TT on its workload as follows.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Power at TT (R38)
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - Block
     - 284.3 mW
     - 346.9 mW
   * - Each partition (from the partition's own run)
     - 33.7 mW
     - 41.2 mW
   * - of which its nine SRAMs
     - 28.1 mW
     - 33.5 mW
   * - The top's own cells
     - 14.5 mW
     - 17.7 mW
   * - SRAM power added at full rate, ``fakeram7_128x64`` and ``fakeram7_256x32``
     - 3.0 mW and 2.0 mW
     - 3.6 mW and 2.4 mW
   * - SRAM power added, a partition and the block
     - 26 mW and 208 mW
     - 31.2 mW and 249.6 mW

Each SRAM counts its Liberty power plus the added power of its grade at full rate
(*Nonius-MXE specification*, section Power grid and IR drop, gives the 1.0 GHz grade's).
Each SRAM's clock is gated by its access, so an idle SRAM draws its leakage alone
(0.129 mW by its Liberty view).

Scan
====

The block has 37 scan chains, with one clock per chain and no lockup latches. In
``shift`` both clocks run at 100 MHz and ``scan_en`` is timed, in both grades. Every scan
flop passes its data on inverted (its QN drives the next flop), so a chain of odd length
inverts the shifted data. The lengths are those of the stitching reports
(``scan_chains.txt`` of each level's placement), which are the same in both grades, and
the scan flops of the final netlists, 4,430 in the partition and 5,426 in the top, add up
to them. From release 1.5 the clock tree stage stitches each chain again in the order of
the tree (``scan_chains.txt`` of each level's clock tree stage), with the same members,
lengths and ends, so the scan ports and the shifted lengths are unchanged. The scan shift
simulation of R38 shifted all 37 chains through each grade's top netlist, and the five
chains of each grade's partition netlist alone.

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 28

   * - Index
     - Chain
     - Clock
     - Length
   * - 0 to 3
     - the top's own core chains
     - ``clk``
     - 1,331, 1,332, 1,331, 1,332
   * - 4 + 4p + c
     - core chain c of ``u_part{p}`` (p = 0 to 7, c = 0 to 3)
     - ``clk``
     - 1,018 for c = 0, else 1,019
   * - 36
     - the ring chains of ``u_part0`` to ``u_part7`` (355 each), then the top's 100 ring
       flops
     - ``ring_clk``
     - 2,940

So chains 0 and 2 and the partition chains with c = 1 to 3 invert, and the others do not.
The index map and the way the chains pass through the partitions are given in
*Nonius-MXE specification*, section Scan.

``scan_en`` is the scan enable of every scan flop and the test enable of every clock gate.
It may change only within a scan sequence, with both clocks at the shift rate. The
``func`` mode holds it at 0. The ``shift`` mode leaves it free, so its paths into every
scan flop and clock gate are timed at the shift period with an external delay of 4 ns and
a minimum of 0 ns, at all three corners, and the Liberty views of both levels carry its
arcs. The partition's arcs time its ``scan_en`` pins at the top. At the block's pin the
top's views of R38 give the budget below, counted from the clock edge at the block's own
clock pin and taken as the worst entry of each table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 12 12 14

   * - Against
     - Grade
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``clk``
     - 1.0 GHz
     - 1,872 ps
     - 1,255 ps
     - 934 ps
     - 426 ps
     - 308 ps
     - 236 ps
   * -
     - 1.2 GHz
     - 1,943 ps
     - 1,312 ps
     - 969 ps
     - 282 ps
     - 214 ps
     - 167 ps
   * - ``ring_clk``
     - 1.0 GHz
     - 1,026 ps
     - 708 ps
     - 522 ps
     - 263 ps
     - 206 ps
     - 170 ps
   * -
     - 1.2 GHz
     - 1,789 ps
     - 1,160 ps
     - 839 ps
     - 170 ps
     - 145 ps
     - 123 ps

So in a 10 ns shift cycle at SS, ``scan_en`` must settle at the pin between 426 ps after
one ``clk`` edge and 1,872 ps before the next in the 1.0 GHz grade, and between 282 ps and
1,943 ps in the 1.2 GHz grade. The setup figure is long because the enable fans out
through the top's buffer tree and each partition's own to all 40,866 scan flops and every
clock gate of the block, and the hold figure follows the clock latency inside the block.

Register ring
=============

The ring is an 8-bit daisy chain with a frame valid on ``ring_clk``, from the ``ring_in``
pins through the top node and ``u_part0`` to ``u_part7`` to the top's output register and
the ``ring_out`` pins. A frame leaves 10 ``ring_clk`` cycles after it enters, with read
data filled in. The frame rules are in *Nonius-MXE interface*, section Frames.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Contents
   * - 0
     - [7] 1 write, 0 read, [3:0] hop count H: 0 for the top node, 1 + p for ``u_part{p}``
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

A frame is exactly six bytes on consecutive cycles with valid high, and frames are
separated by at least one cycle with valid low.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 54

   * - Node
     - Addr
     - Register
     - Use
   * - top
     - 0x00
     - CTRL
     - ENABLE and KBLOCKS_M1 (K-blocks per tile block minus one)
   * - top
     - 0x01
     - STATUS
     - applied enable and count, engine idle
   * - partition
     - 0x00 to 0x02
     - CORRECTED, UNCORRECTABLE, CSUM_ONLY
     - saturating counts of class 1, 3 and 2 checks
   * - partition
     - 0x03
     - LAST
     - row, lane, class and tile number of the latest event, kept while it is
       uncorrectable, cleared by any write
   * - partition
     - 0x04 to 0x07
     - INJ0, INJ0_MASK, INJ1, INJ1_MASK
     - the two fault-injection entries
   * - partition
     - 0x08
     - INJ_ARM
     - copies both entries to the core, clears itself

The bit fields are given in *Nonius-MXE interface*, sections Top node registers and
Partition node registers.

Configuration order. CTRL resets to ENABLE 1 and one K-block, and its value is copied to
the core continuously. A new count is applied only while the engine is disabled and idle,
so a count written while the engine runs stays pending until software clears ENABLE and
the engine has stopped and is idle. An enable of 1 is applied only once the count written
before it has been applied. Once STATUS shows the applied enable 0, writing the count and
then ENABLE = 1 runs the next tile block with the new count. STATUS reports what is
applied (*Nonius-MXE interface*, section Configuration).

Configuration across resets. The first copy after a core reset carries CTRL as it stands,
so a CTRL write made during the core reset is in that copy when it completes at least
three ``ring_clk`` periods before ``rst_n`` rises. After a ring reset STATUS reads 0 until a
report made after the reset arrives (*Nonius-MXE interface*, section Where requests meet).

Error log. Every check of class 1, 2 or 3 increments the matching counter of its
partition's node and loads LAST, except that a class 1 or 2 event leaves a class 3 event
in LAST. Software reads LAST and then writes it (any data) to clear it, so that the next
event of any class is kept. An event at the edge of the clearing write is kept, and one
counted between the read and that edge is cleared with it and shows only in its counter.
The tile number in LAST counts the checked tile blocks since the last core reset, and the
eight partitions agree on it (*Nonius-MXE interface*, section Error log).

Fault injection. Setting INJ_ARM copies both entries to the core, and the copy applies to
the next tile block. The copy is sure to apply to a tile block when ARM is written at
least 20 ``ring_clk`` cycles before its first beat. One entry with a nonzero mask gives
class 1 on a data lane and class 2 on the checksum lane or row, and two on different
elements give class 3 (*Nonius-MXE interface*, section Fault injection).

Checker reports
===============

Each partition checks every tile block after its last beat and classifies it as 0 clean,
1 corrected (one element rewritten in place), 2 checksum only (the error was in the
checksum lane or row, the data is good) or 3 uncorrectable. The class of partition p goes
out on ``res_status`` with every result beat that carries p's lanes, and classes 1 to 3
are also counted in p's node as above. The result stream carries the data after
correction. Classes 1 and 2 leave the data lanes correct for the error patterns that they
stand for, and class 3 marks data that may be wrong. The rules of each class are given in
*Nonius-MXE specification*, section Checker.

Spare cells
===========

Both levels carry spare cells in their base layers, so that a small functional change can
be made on metal only. Each cluster holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``,
one each of ``AND2x2``, ``OR2x2``, ``AO22x1``, ``OA22x2``, ``XOR2x1`` and ``BUFx2``, and two
``DFFHQNx1``, all RVT, with a ``TIELOx1`` of its own that holds every spare input low. The
outputs are open, and the spare flops have D and CLK tied low, so they are on no scan chain
and no clock tree. The spares are named ``spare_cNN_<kind>_<i>`` and their tie nets
``spare_cNN_tie_lo``. Each level's hand-off folder has the full map in ``spares.csv``
(instance, master, cluster, position and role). Both maps are the same in both grades,
and the hand-off holds each grade's maps to the committed lists ``doc/mxe_part_spares.csv``
and ``doc/mxe_top_spares.csv`` (``make spare-check``). The two ring-node clusters of the
top stand at a fixed centre in ``flow/mxe_top/spares.tcl``, the 1.0 GHz grade's centroid
of the top node's registers, since each grade's own placement puts those registers a few
microns apart.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Level
     - Clusters
     - Spares and ties
     - Lower-left corners of the clusters (µm)
   * - ``mxe_part``
     - 19
     - 266 and 19
     - ring node: (29.970, 20.79) and (29.970, 21.33); grid: x 28.998, 50.490, 72.036 and
       94.392 (94.932 in the upper two rows) at y 11.61, 33.21, 54.81 and 76.41, and
       (61.290, 98.01)
   * - ``mxe_top``
     - 17
     - 238 and 17
     - top node: (57.132, 245.16) and (57.132, 245.70); north strip: y 255.15 from
       x 27.216 to 503.172 (10 clusters); south strip: y 7.83 from x 53.352 to 476.712
       (5 clusters)

Releases 1.3, 1.4 and 1.5.2 use no spare. No spare drives a net in R38's final netlists
of either level in either grade, so all 266 spares of the partition and all 238 of the top
are free.

Metal-only changes
==================

Release 1.2 made the change to LAST (*Nonius-MXE interface*, section Error log) on metal
only, against base layers that it signed off with the spares in. Its procedure and mask
list are kept in release 1.2's commit ``5225296`` and described in *Nonius-MXE release
1.2*, sections What changed and Rebuilding. Releases 1.3 and 1.4 carry the change in their
RTL, keep the spares in the base layers of both levels and have no ECO stage. The hold ECO
stage of release 1.5.2's top flow (see Clocks) adds cells in the base layers and is not a
metal-only change. A later metal-only change would start from release 1.4's signed-off
layouts of the grade that it changes, as release 1.2 started from its base.

Open items
==========

Both grades pass the sign-off at both levels in R38, which ran with ``--record``. The
release bars, ``make signoff`` with ``--release`` from a fresh clone of the release commit,
were not run for release 1.5.2. ``tb/pending`` lists what release 1.5.2 did not reach.

* The 1.2 GHz partition's power, 41.15 mW against release 1.4's 41.12 mW, after four
  attempts in the run records R25, R28 and R29.
* The top's synthesized netlists, which differ from release 1.4's because they follow the
  partition's changed view and the top's changed crossings.

The placed partition fills 54.73% of its frozen core at 1.0 GHz and 57.08% at 1.2 GHz,
within the project's bounds of 56% and 58% (*Nonius-MXE specification*, section
Outlines). Both start at 51.98%.

The figures that rest on the SRAMs' typical-only timing views are estimates: the SS and FF
timing of paths through an SRAM, the power and the IR drops (see Hand-off views). The scan
enable's arcs and the standalone mode constraints, listed here in release 1.0, are
described under Scan and Hand-off views.
