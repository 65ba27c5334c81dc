======================
Nonius-MXE integration
======================

Nonius-MXE is handed to the chip as one hard block, ``mxe_top``, which contains eight
placements of the hardened partition ``mxe_part`` and 72 SRAM macros. It is built on ASAP7
for ``clk`` at 1.0 GHz, with a ring clock ``ring_clk`` at 100 MHz. The ports and their
protocols are given in *Nonius-MXE interface*. These notes give what the chip team needs
to place, supply, clock and test the block. The figures are from the layout of commit
``aa2733a`` unless another run is named, and the block is not yet signed off (see Open
items).

Hand-off views
==============

``make handoff`` brings the layouts and views of both levels up to date, copies them into
``build/handoff/mxe_top`` and ``build/handoff/mxe_part``, and writes a SHA-256 list of the
files to ``build/handoff/MANIFEST.sha256``. ``make signoff`` ends with the same step.

=========  ========================================  =========================================
View       Files of each level                       Written from
=========  ========================================  =========================================
GDS        ``mxe_top.gds``, ``mxe_part.gds``         the final DEF, merged with the cells' GDS
                                                     (and, for the top, the partition's)
LEF        ``mxe_top.lef``, ``mxe_part.lef``         an abstract of the final database, with
                                                     its occupied layers bloated
Liberty    ``*_ss.lib``, ``*_tt.lib``, ``*_ff.lib``  the final database and its SPEF, one
                                                     corner per session
Netlist    ``mxe_top.v``, ``mxe_part.v``             the final database, with scan chains
SPEF       ``mxe_top.spef``, ``mxe_part.spef``       extraction of the final routing
SDC        ``mxe_top.sdc``, ``mxe_part.sdc``         the router, from the flow constraints
                                                     (scan enable free)
Pin order  ``operand_pins.csv`` (top only)           the top's final DEF
=========  ========================================  =========================================

The kit ships no layout for ``fakeram7_128x64`` and ``fakeram7_256x32``. Both stay empty
cells of those names in the GDS, eight and one in every partition, and the chip must put
the memory layouts into them at its own merge. The kit gives the SRAMs a typical timing
view only, so the partition's constraints derate their cell delays by 10% instead of the
5% used for the standard cells. The Liberty views are written from constraints without a
port driving cell, for the reason given under Clocks. The handed-off SDC leaves scan enable
free, as the flow does, while the sign-off runs time the two modes from their own
constraints (``constraints/mxe_top_func.sdc`` and ``constraints/mxe_top_shift.sdc``).

Outline and pins
================

The top is 533.52 x 267.84 µm with its long edges north and south. The partitions
(125.982 x 110.16 µm) are placed R0 in two rows of four, with their lower left corners at
x = 2.16, 136.56, 270.96 and 405.36 µm, at y = 133.92 µm for ``u_part0`` to ``u_part3``
and y = 15.12 µm for ``u_part4`` to ``u_part7``. The floorplan is described in
*Nonius-MXE specification*, section Outlines.

=====  ===========================================================  =====  ====================
Edge   Pins                                                         Layer  Span (µm)
=====  ===========================================================  =====  ====================
north  ``op_data``, ``op_valid``, ``op_ready``, ``clk``, ``rst_n``  M5     x 54.588 to 481.404
south  ``res_valid``, ``res_ready``, ``res_data``, ``res_last``,    M5     x 245.148 to 365.628
       ``res_status``
west   ``ring_in_*`` highest, then ``ring_clk``, ``ring_rst_n``,    M4     y 45.0 to 257.4
       ``ring_out_*``
east   ``scan_in`` and ``scan_en`` beside the north strip,          M4     y 244.1 to 265.6,
       ``scan_out`` beside the south strip                                 y 11.6 to 15.0
=====  ===========================================================  =====  ====================

The operand pins follow the partition columns, so that each partition pair's B slices run
straight south. Above column c stand the 128 bits of ``u_part{c}`` and then the 128 bits
of ``u_part{c+4}``, each slice in ascending bit order from west to east. The A bytes, the
handshake, ``clk`` and ``rst_n`` sit together near the middle of the edge. Adjacent pins
are 0.096 µm apart. The table gives the groups as placed. The full list of all 1,044
north-edge pins with their x positions and layer is ``operand_pins.csv``, which
``make handoff`` generates from the final DEF.

======  ================  ============================================================  ==================
Column  Partitions (µm)   Pins, west to east                                            Pin x (µm)
======  ================  ============================================================  ==================
0       2.16 to 128.14    ``op_data[16]`` to ``[143]``, then ``[528]`` to ``[655]``     54.588 to 79.068
1       136.56 to 262.54  ``op_data[144]`` to ``[271]``, then ``[656]`` to ``[783]``    188.700 to 213.180
middle                    ``op_data[0]`` to ``[7]``, ``op_valid``, ``clk``, ``rst_n``,  257.148 to 258.972
                          ``op_ready``, ``op_data[8]`` to ``[15]``
2       270.96 to 396.94  ``op_data[272]`` to ``[399]``, then ``[784]`` to ``[911]``    322.620 to 347.100
3       405.36 to 531.34  ``op_data[400]`` to ``[527]``, then ``[912]`` to ``[1039]``   456.924 to 481.404
======  ================  ============================================================  ==================

Clocks
======

``clk`` enters at the middle of the north edge (x 258.012 µm) and ``ring_clk`` on the west
edge (y 224.796 µm). The two clocks are asynchronous, and only the handshake crossings of
*Nonius-MXE specification*, section Crossings, join them. Inside the block the top's tree
serves its own registers, and a separate trunk in the north strip drives the eight
partition clock pins, balanced so that the partitions' registers meet the top's.

The table gives the mean clock arrival at the registers, midway between early and late,
from the clock reports written with the views (``build/mxe_top/abstract/clocks_*.rpt``
and ``build/mxe_part/abstract/clocks_*.rpt``). The partition's figures count from its own
clock pin.

====================================  =======  =======  =======  ==============
Registers                             SS (ps)  TT (ps)  FF (ps)  Pin slew at SS
====================================  =======  =======  =======  ==============
top, ``clk``                          433.8    314.2    245.5    49.3 ps
top, ``ring_clk``                     578.6    417.7    324.5
partition, ``clk`` from its pin       282.0    199.8    152.7    38.7 ps
partition, ``ring_clk`` from its pin  92.6     65.3     50.0
====================================  =======  =======  =======  ==============

Within the top, the partitions' registers (arrival at the partition pin plus the
partition's own figure) are reached at 478.2 to 490.9 ps at SS against 474.0 ps for the
top's registers, so 4.2 to 16.9 ps later. At FF they are reached at 259.6 to 270.5 ps
against 261.2 ps, from 1.5 ps earlier to 9.3 ps later. For ``ring_clk`` they are 21.3 to
39.0 ps earlier than the top's at SS and within 7.1 ps of them at FF. These figures are
from the top's partition clock report (``build/mxe_top/final/partition_clock.rpt``),
written in the final session with the flow constraints. That report has no TT figure.

The Liberty views of both levels are written without a driving cell on any port. With a
driving cell on the clock port the views add about 25 ps to every arc, the top balances
to that latency, and boundary hold that passes at each level fails flat by about 22 ps at
FF (*Nonius-MXE specification*, section Clock plan). The flow, functional and shift
constraints, and so the handed-off SDC, put ``BUFx2_ASAP7_75t_R`` on every input port,
the clock ports included.

Because the views time each level apart, we also time both levels flat, with the
partition's netlist and SPEF under each of its eight instances and the top's functional
constraints (``make flat-timing``, part of ``make signoff``). On the final layouts it
passed with a setup slack of 3.4 ps at SS and a hold slack of 8.6 ps at FF (*R6: make
signoff from a fresh clone*).

Port budgets
============

External delays count from the clock as it reaches the block's registers (the SDC names a
reference register near the mean arrival), so the chip's registers on the other side are
taken to be clocked at the same time as ours. Minimum delays are 0 ps throughout, and
every output carries 4 fF.

=============================================================  =================  =============================
Ports                                                          External delay     Note
=============================================================  =================  =============================
``op_valid``, ``op_data`` in, ``op_ready`` out                 450 ps of 1 ns     ``op_ready`` is a register
``res_ready`` in                                               400 ps of 1 ns
``res_valid``, ``res_data``, ``res_last``, ``res_status`` out  400 ps of 1 ns     every output is a register
``ring_in_*`` in, ``ring_out_*`` out                           4 ns of 10 ns      on ``ring_clk``
``scan_in``, ``scan_out``                                      40% of the period  4 ns in ``shift``
``scan_en``                                                    constant           0 in ``func``, 1 in ``shift``
``rst_n``, ``ring_rst_n``                                      none               one period of their own clock
                                                                                  to the synchronizer, no hold
=============================================================  =================  =============================

The partition's own port budgets (300 ps in, 250 ps out) lie inside the block and are
derived in *Nonius-MXE specification*, section Partition ports.

Resets
======

Both reset pins are asynchronous and active low, and each enters a two-flop synchronizer
in its own domain. The minimum lengths below are derived in *Nonius-MXE specification*,
section Minimum reset lengths, and what each reset does is stated in *Nonius-MXE
interface*, section Resets.

* ``rst_n`` alone is held low for at least 4 ``ring_clk`` periods plus 8 ``clk`` periods
  (48 ns in ``func``).
* ``ring_rst_n`` alone is held low for at least 8 ``ring_clk`` periods (80 ns).
* When both are applied, as at power-up, ``rst_n`` must stay low until at least 5
  ``ring_clk`` periods plus 8 ``clk`` periods (58 ns in ``func``) after ``ring_rst_n`` has
  fallen.

Supply
======

The top carries its supply on M8 and M9, and the partitions on M1 to M6. M8 straps
(0.288 µm) run east to west over every M6 strap of the partitions, each over one of its
own rail, so that every join down to M6 is a via stack. M9 straps run north to south at
the kit's widest M9 of 2 µm, a VDD and VSS pair every 6 µm, 88 of each rail. Both rails
are pins on M9 in the LEF.

M7 tracks run north to south at a 64 nm pitch from the die's first M7 track at
x = 0.016 µm. Every third track, counted from that first track with an index of 2 modulo
3, is reserved for the chip's own wiring over the block. These are the track at
x = 0.144 µm and every 0.192 µm after it, 2,778 tracks in all, blocked in the top's
floorplan over the whole die, so the top's signals and supply use only the other two
tracks of every three. The abstract LEF obstructs M7 everywhere but on the reserved tracks,
each kept free with one spacing on either side, and obstructs M8 and M9 whole.

M6 and M8 both run east to west, so the top joins them with single-track M7 feed lines on
free tracks beside the reserved ones. Each partition column has nine VDD and VSS pairs and
each channel one pair at its middle, 13.44 µm apart along the height of the core, 39 lines
of each rail. The drop analyses assume the sources below.

============  =========================================================  ========  ==================
Level         Sources assumed                                            IR share  Measured
============  =========================================================  ========  ==================
``mxe_part``  the 180 M6-to-M7 via points of each rail (nine feed lines  1.5%      0.74% (5.1 mV), R4
              on 20 M6 straps), at most 13.44 µm apart
``mxe_top``   micro-bumps with 16.2 µm square pads on the M9 straps of   1.5%      4.10% VDD, 3.48%
              their rail, VDD and VSS alternating every 21.6 µm in x,              VSS, R5 (open)
              each rail every 43.2 µm in y (72 bumps a rail)
============  =========================================================  ========  ==================

The IR-drop limit of 3% per rail is split between the levels because their drops add. The
bump plan over the block must be at least as dense as the one assumed here for the top's
share to apply. For the SRAMs we assume 3 mW per ``fakeram7_128x64`` and 2 mW per
``fakeram7_256x32`` at full rate, 26 mW per partition and 208 mW for the block. The
partition's sign-off run in R2 reported 57.4 mW for the whole partition, and no power
figure of the top has been recorded yet.

Scan
====

The block has 37 scan chains, with one clock per chain and no lockup latches. In
``shift`` both clocks run at 100 MHz with ``scan_en`` held at 1. The lengths are those of
the placed chains (``build/mxe_*/place/scan_chains.txt``). The scan shift simulation of
the final netlists shifted all 37 chains within 6,008 edges and reports which chains
invert the shifted data.

==========  =========================================================  ============  ===========================  ==========
Index       Chain                                                      Clock         Length                       Inverts
==========  =========================================================  ============  ===========================  ==========
0 to 3      the top's own core chains                                  ``clk``       1,331, 1,332, 1,331, 1,332   0 and 2
4 + 4p + c  core chain c of ``u_part{p}`` (p = 0 to 7, c = 0 to 3)     ``clk``       1,018 for c = 0, else 1,019  c = 1 to 3
36          the ring chains of ``u_part0`` to ``u_part7`` (355 each),  ``ring_clk``  2,940                        no
            then the top's 100 ring flops
==========  =========================================================  ============  ===========================  ==========

The index map and the way the chains pass through the partitions are given in *Nonius-MXE
specification*, section Scan.

Open items
==========

* The top's whole sign-off run has not yet been run to its end after the fixes of R3, so
  the block is not signed off.
* The top's static IR drop is not yet measured, and its DRC is not yet complete. Its LVS
  passes.
