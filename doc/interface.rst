====================
Nonius-MXE interface
====================

The engine is used through an operand stream on its north edge, a result stream on its
south edge and a register ring on its west edge. This note gives what is seen at the ports
of ``mxe_top`` and of the hardened partition ``mxe_part``, and at the ring registers. The
design behind it is in *Nonius-MXE specification*.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (1.2 GHz in the 1.2 GHz grade) in ``func``, 100 MHz in
       ``shift``. ``func`` also holds with ``clk`` at 100 MHz, with the same function and
       cycle counts.
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz in both modes, asynchronous to ``clk``. It may stop in
       ``func``. The engine runs on, and each partition keeps at most one error event until
       the clock returns and drops later ones.
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - ring reset, active low, asynchronous
   * - ``op_valid``
     - in
     - 1
     - ``clk``
     - an operand beat is offered
   * - ``op_ready``
     - out
     - 1
     - ``clk``
     - register, the engine takes a beat
   * - ``op_data``
     - in
     - 1040
     - ``clk``
     - operand beat
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - register, a result beat is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes a beat, may fall in any cycle
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - register, four elements of C
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - register, last beat of a tile block (row 127, partition 7, half 1)
   * - ``res_status``
     - out
     - 2
     - ``clk``
     - register, class of the check of the partition whose lanes this beat carries
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - frame valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - frame byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - register, frame valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - register, frame byte
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in ``func``, changes only within a scan sequence, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 37
     - chain's clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 37
     - chain's clock
     - scan chain outputs

The scan index map is in *Nonius-MXE specification*, section Scan.

Operand stream
==============

A beat is transferred at a rising ``clk`` edge at which ``op_valid`` and ``op_ready`` are
both 1. ``op_valid`` may drop between any two beats.

Beat t (0 to 31) of pass i carries the following, with j = 0 to 63 the output column.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Bits
     - Passes 0 to 127 (row i)
     - Passes 128 and 129
   * - ``op_data[7:0]``
     - A[i][2t], signed
     - ignored
   * - ``op_data[15:8]``
     - A[i][2t+1], signed
     - ignored
   * - ``op_data[16+16j +: 8]``
     - B[2t][j], signed
     - B[2t][j], as in passes 0 to 127
   * - ``op_data[24+16j +: 8]``
     - B[2t+1][j], signed
     - B[2t+1][j], as in passes 0 to 127

Partition p receives ``op_data[16+128p +: 128]``, the columns 8p to 8p+7. In passes 128
and 129 the source must send the same B as in passes 0 to 127 of the K-block, because the
top puts A's checksum row in place of A. A different B there shows up as a checksum
mismatch.

A tile block of KB K-blocks is sent as K-block b = 0 to KB-1, pass 0 to 129, beat 0 to 31,
so 4,160 beats per K-block. KB is the applied KBLOCKS_M1 + 1 (see Configuration), fixed
for the tile block at its first beat. The tile block computes, modulo 2^32,

   C[r][j] = sum over the K-blocks b and k = 0 to 63 of A_b[r][k] · B_b[k][j].

``op_ready`` is a register. Outside a core reset it stays 1 during a tile block, and
between tile blocks it is 1 exactly when the applied enable is 1 and the next tile block's
buffer is free. It therefore falls only at a tile boundary (after the last beat of a tile
block), when that buffer is not free or the applied enable is 0, and in a core reset.
After a core reset it stays 0 until a configuration copy has been applied.

Result stream
=============

A beat is transferred at a rising ``clk`` edge at which ``res_valid`` and ``res_ready``
are both 1. With ``res_ready`` held at 1 the stream runs at one beat per cycle. Once
``res_valid`` is 1, it and the offered beat stay unchanged until the beat is transferred,
except in a core reset.

A tile block drains as 2,048 beats, for row r = 0 to 127, partition p = 0 to 7, half
h = 0 to 1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Contents
   * - ``res_data[32q +: 32]``, q = 0 to 3
     - C[r][8p+4h+q] modulo 2^32, after correction
   * - ``res_last``
     - 1 on the beat of row 127, partition 7, half 1
   * - ``res_status``
     - class of partition p's check of this tile block: 0 clean, 1 corrected, 2 checksum
       only, 3 uncorrectable

Tile blocks drain in the order in which they were sent.

Partition ports
===============

All core outputs and ring outputs of the partition are registers, and no path runs from an
input to an output.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low, synchronous, from the top's reset register
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - ring reset, active low, synchronous, from the top's reset register
   * - ``opr_valid``
     - in
     - 1
     - ``clk``
     - an operand beat
   * - ``opr_a``
     - in
     - 18
     - ``clk``
     - [8:0] A operand for k = 2t, [17:9] for k = 2t+1, 9 bits signed, extended by the top
   * - ``opr_b``
     - in
     - 128
     - ``clk``
     - ``opr_b[16l +: 8]`` = B[2t][8p+l], ``opr_b[16l+8 +: 8]`` = B[2t+1][8p+l], l = 0 to 7
   * - ``opr_f``
     - in
     - 22
     - ``clk``
     - [10:0] f[2t], [21:11] f[2t+1], the partition's B checksum, 11 bits signed
   * - ``opr_beat``
     - in
     - 5
     - ``clk``
     - beat t
   * - ``opr_pass``
     - in
     - 8
     - ``clk``
     - pass, 0 to 129
   * - ``opr_buf``
     - in
     - 1
     - ``clk``
     - tile buffer being computed
   * - ``opr_first``
     - in
     - 1
     - ``clk``
     - the beat belongs to the first K-block of its tile block (write without adding)
   * - ``opr_last``
     - in
     - 1
     - ``clk``
     - the beat belongs to the last K-block of its tile block
   * - ``drn_req``
     - in
     - 1
     - ``clk``
     - a drain request, at most one per cycle
   * - ``drn_buf``
     - in
     - 1
     - ``clk``
     - buffer to read
   * - ``drn_row``
     - in
     - 7
     - ``clk``
     - row to read
   * - ``drn_half``
     - in
     - 1
     - ``clk``
     - 0 for lanes 0 to 3, 1 for lanes 4 to 7
   * - ``drn_valid``
     - out
     - 1
     - ``clk``
     - register, answer to a request
   * - ``drn_data``
     - out
     - 128
     - ``clk``
     - register, ``drn_data[32q +: 32]`` = lane 4·half+q of the row, C[row][8p+4·half+q]
   * - ``sts_valid``
     - out
     - 1
     - ``clk``
     - register, one-cycle pulse when the check and correction of a buffer are complete
   * - ``sts_class``
     - out
     - 2
     - ``clk``
     - register, class of that check, held until the next ``sts_valid``, 0 after reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring input from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - registers, ring output to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - chain's clock
     - [3:0] core chains, [4] ring chain

The partition's input register takes every ``opr_*`` and ``drn_*`` input at each edge.
A drain request taken at edge D is answered by ``drn_valid`` and ``drn_data`` after edge
D + 3. The top requests a buffer only after that buffer's ``sts_valid``, and the partition
keeps no drain state.

Ring
====

Frames
------

The ring carries 8-bit bytes with a frame valid on ``ring_clk``. A frame is exactly six
bytes on consecutive cycles with valid high, and frames are separated by at least one
cycle with valid low.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Contents
   * - 0
     - [7] 1 write, 0 read, [6:4] 0, [3:0] hop count H
   * - 1
     - register address
   * - 2 to 5
     - data [7:0], [15:8], [23:16], [31:24]

The nodes are, in ring order, the top node and ``u_part0`` to ``u_part7``, followed by the
top's output register. Each node is one register stage, so ``ring_out`` repeats
``ring_in`` 10 ``ring_clk`` cycles later, with read data filled in.

* Every node decrements H by one (modulo 16) as the frame passes, and the node that
  receives H = 0 owns the frame. H = 0 addresses the top node and H = 1 + p addresses
  ``u_part{p}``. A frame with H = 9 to 15 has no owner and leaves with H - 9 modulo 16.
* An owned write sets the register after byte 5, so a read in any later frame returns the
  new value. A frame cut short writes nothing.
* An owned read replaces bytes 2 to 5 with the register's value as it stands when byte 1
  passes the owner. A register updated at that same edge is read with its old value.
* Unknown addresses read 0 and ignore writes. Read-only registers ignore writes. Bits that
  no field uses read 0. Bits [6:4] of byte 0 are not decoded and pass unchanged.
* A node accepts a frame only when its input valid rises (high now, low in the previous
  cycle). It forwards only bytes of frames it accepted, at most six. Further bytes while
  valid stays high are dropped, and the first six bytes act as a frame of their own, so
  an owned write held valid for more than six bytes still writes. A frame cut short is
  forwarded as far as it went, and a read cut short carries read data in the data bytes
  that it forwards.
* The register that holds a node's previous input valid has no reset and keeps sampling in
  reset, so the rest of a frame that was running when a reset ended is neither decoded nor
  forwarded.
* In reset a node drives valid 0.

Top node registers
------------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 52 20

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - CTRL
     - rw
     - [0] ENABLE, [7:4] KBLOCKS_M1 (K-blocks per tile block minus one)
     - ENABLE 1, KBLOCKS_M1 0
   * - 0x01
     - STATUS
     - ro
     - [0] applied enable, [7:4] applied KBLOCKS_M1, [8] engine idle
     - 0 until the first report after a ring reset

The engine is idle when no tile block is in flight and both buffers are free, so up to nine
result beats can still be waiting. Except in a reset and for two transfers of the status
crossing after its release, STATUS is a report made at most two transfers before the read.

Partition node registers
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 46 20

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - CORRECTED
     - ro
     - [15:0] count of class 1 checks, saturating
     - 0
   * - 0x01
     - UNCORRECTABLE
     - ro
     - [15:0] count of class 3 checks, saturating
     - 0
   * - 0x02
     - CSUM_ONLY
     - ro
     - [15:0] count of class 2 checks, saturating
     - 0
   * - 0x03
     - LAST
     - r, wc
     - [6:0] row, [11:8] lane, [13:12] class, [31:16] tile number, of the latest event
       since the last clear, except that a class 1 or 2 event does not replace a class 3
       one (see Error log)
     - 0
   * - 0x04
     - INJ0
     - rw
     - [6:0] row, [11:8] lane (0 to 8), [12] CSROW, [16] entry enable
     - 0
   * - 0x05
     - INJ0_MASK
     - rw
     - [31:0] mask
     - 0
   * - 0x06
     - INJ1
     - rw
     - as INJ0
     - 0
   * - 0x07
     - INJ1_MASK
     - rw
     - [31:0] mask
     - 0
   * - 0x08
     - INJ_ARM
     - rw
     - [0] ARM, cleared by the node when the core has taken the copy
     - 0

The counters stop at 0xFFFF. LAST is read and write-to-clear (r, wc), so an owned write of
any data sets it to 0.

Configuration
=============

The CTRL value is copied to the core continuously, so every ring write reaches the core
within two transfers of the configuration crossing, and the core keeps the last copy as
its shadow. The applied enable and the applied count follow these rules.

* The count is applied only while the applied enable is 0 and the engine is idle.
* An enable of 0 is applied at the next tile boundary. The current tile block completes
  and ``op_ready`` then stays 0.
* An enable of 1 is applied at a tile boundary only when the shadow's count equals the
  applied count. The count and the enable are never applied at the same edge.
* After a core reset the applied enable is 0 and the applied count is one K-block. The
  first copy then applies its count (the engine is idle and disabled) and, at a later
  edge, its enable.

A tile boundary is any edge from the one at which the last beat of a tile block is
transferred up to, but not including, the one at which the first beat of the next tile
block is transferred. Every edge after a core reset up to, but not including, the one at
which the first beat after it is transferred is also a tile boundary. A count written
while the engine is enabled stays pending until software clears ENABLE, the disable
applies and the engine is idle. Once the applied enable is 0, writing a new count and then
ENABLE = 1 applies the count first, so the next tile block uses it.

Error log
=========

Every check is classified as described in *Nonius-MXE specification*, section Checker.
The class goes to ``sts_class`` and ``res_status``. Each check of class 1, 2 or 3 sends one
event to the partition's node, which increments the matching counter and, under the rule
below, loads LAST. A class 0 check sends none.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class and cause
     - LAST row
     - LAST lane
   * - 1, corrected data element
     - the corrected row
     - its column j, 0 to 7
   * - 2, error in the checksum lane
     - the row with s_r ≠ 0
     - 8
   * - 2, error in the checksum row R
     - 0
     - the column j with s_c[j] ≠ 0, 0 to 8
   * - 3, uncorrectable
     - the first row with s_r ≠ 0, or 0 if there is none
     - 15

The tile number is a 16-bit count, in the partition's core domain, of tile blocks checked
since the last core reset. The first checked tile block is number 0, every check counts
whatever its class, and the count wraps. The eight partitions check every tile block, so
their numbers agree.

LAST update
-----------

An owned write to LAST is a clearing write, whatever its data. Like every register write
it takes effect at the ``ring_clk`` edge after the one at which the owner samples byte 5.
An event takes effect at the edge at which the node counts it, which is within two ``clk``
periods plus five ``ring_clk`` periods of its check's ``sts_valid``. At each ``ring_clk``
edge outside a ring reset LAST is updated as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Event at the edge
     - LAST class before
     - Clearing write at the edge
     - LAST after the edge
   * - none
     - any
     - no
     - unchanged
   * - none
     - any
     - yes
     - 0
   * - class 3
     - any
     - either
     - the event
   * - class 1 or 2
     - 0, 1 or 2
     - either
     - the event
   * - class 1 or 2
     - 3
     - no
     - unchanged
   * - class 1 or 2
     - 3
     - yes
     - the event

Every event increments its counter, whatever happens to LAST. Where a clearing write and
an event meet at one edge, the write clears first and the event then loads LAST, so the
event is not lost from LAST. An event counted after a read of LAST and before the edge of
a later clearing write is cleared with it and shows only in its counter.

A read of LAST returns the value captured at the edge at which the owner samples byte 1 of
the read frame, which is LAST before that edge. An event counted at that same edge is not
in the value read and shows in a later read.

A ring reset sets LAST and the counters to 0, and the hold of a class 3 event starts again
from LAST = 0. The event crossing's ring side resets its previous-request register to 1
(PREV_RESET), so a request whose synchronized copy is already high at the first edge at
which the partition's ring logic runs again (edge 5 counted from the pin rising, see
Resets) is not taken. It is acknowledged, the core's side of the crossing completes, and
the event is neither counted nor loaded into LAST. An event pending across the reset is
therefore lost, as is one that the node would count at a reset edge. A request whose
synchronized copy first rises after that edge is taken and counted as usual.

Fault injection
===============

Each partition has two entries (INJ0 and INJ1 with their masks) under one arm. Setting ARM
copies both entries to the core, and ARM clears when the core has taken the copy. The copy
applies to the next tile block, which is the first tile block whose first beat is loaded
into the partition's input register at the edge at which the core takes the copy or later.
A tile block whose first beat arrives at an earlier edge is not affected. The copy is used
up by that tile block.

Each enabled entry XORs its mask into the final write of its element in that tile block,
which is the write of the last K-block.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - CSROW
     - Lane
     - Element
   * - 0
     - 0 to 7
     - the lane word written to bank 4u + lane/2 at the entry's row
   * - 0
     - 8
     - the checksum lane word written to the 256x32 at {u, row}
   * - 1
     - 0 to 8
     - the final update of R_u[lane] (pass 129), the row field is ignored
   * - any
     - 9 to 15
     - none, the entry has no effect

Two entries on the same element apply both masks, which is the same as one entry with
their XOR. One entry with a nonzero mask gives class 1 on a data lane and class 2 on the
checksum lane or the checksum row. Two entries with nonzero masks on different elements
give class 3, wherever they are.

Lone-tile latency
=================

A lone tile block is one that is sent while the engine is idle and drained, with
``res_ready`` held at 1. Let E0 be the ``clk`` edge at which its last operand beat (pass
129, beat 31 of its last K-block) is transferred. Its path to the result stream is
counted in edges from E0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - E0
     - the top's S1 register holds the last beat
   * - E0 + 1
     - the top's S2 register
   * - E0 + 2
     - the partition's input register (S3, the multiplier operand register)
   * - E0 + 3
     - products
   * - E0 + 4
     - lane accumulators
   * - E0 + 5
     - R final
   * - E0 + 6
     - first row read issued, I_0 (row r at I_r = E0 + 6 + r, so 128 rows end at E0 + 133)
   * - I_r + L
     - row syndrome of row r, with the check latency L = 4
   * - S_127 + 2
     - classification, where S_127 = I_127 + L = E0 + 137
   * - S_127 + 3
     - correction write slot, E0 + 140
   * - S_127 + 4
     - ``sts_valid`` at the partition output, E0 + 141
   * - E0 + 142
     - the top's status register
   * - E0 + 143
     - the top's drain request register
   * - E0 + 144
     - the partition's input register takes the request
   * - E0 + 147
     - the partition's ``drn_data`` register
   * - E0 + 148
     - the top's capture register below the partition's column
   * - E0 + 149
     - the top's result FIFO entry
   * - E0 + 150
     - the ``res_*`` registers, ``res_valid`` is 1
   * - E0 + 151
     - the first result beat is transferred

The first result beat is therefore transferred at E0 + D with D = 147 + L = 151. Every
stage except the check latency is fixed, and the count does not depend on the class.

The testbench prints two figures.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Figure
     - Measured as
     - Limit
   * - ``FIGURE check_latency_cycles``
     - D - 147, on a lone tile block
     - at most 4
   * - ``FIGURE tile_cycles``
     - the interval between the first accepted beats of consecutive tile blocks, at K = 64
       with one K-block per tile block and no back-pressure
     - at most 4,160

Resets
======

Each reset pin is synchronized in its own domain. Edges below are counted in the domain's
own clock, with the pin change set up before edge 1. A change that arrives close to edge 1
may be seen one edge later.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - ``rst_n``
     - ``ring_rst_n``
   * - clock counted
     - ``clk``
     - ``ring_clk``
   * - internal reset asserted, counted from the pin falling (top, partition)
     - after edge 3, after edge 4
     - after edge 3, after edge 4
   * - ports closed
     - ``op_ready`` and ``res_valid`` 0 after edge 3
     - top node ignores ``ring_in`` from edge 4, ``ring_out_valid`` 0 after edge 3
   * - internal reset released, counted from the pin rising (top, partition)
     - after edge 3, after edge 4
     - after edge 3, after edge 4
   * - first access after release
     - ``op_ready`` rises once a configuration copy applies
     - a frame whose first byte is sampled at edge 4 is accepted
   * - minimum length
     - 4 ``ring_clk`` periods plus 8 ``clk`` periods, 48 ns at 1.0 GHz (46.7 ns in the 1.2 GHz
       grade); with ``ring_rst_n``,
       low until 5 ``ring_clk`` periods plus 8 ``clk`` periods after ``ring_rst_n`` falls
     - 8 ``ring_clk`` periods, 80 ns

The three port registers (``op_ready``, ``res_valid`` and ``ring_out_valid``) are cleared
from the synchronizer output, one edge before the rest of the top's logic, so they close at
the edge at which that logic enters reset. They are plain registers with no gate after
them. No port therefore accepts a transfer while the logic behind it is in reset. Inside the
block the partitions receive no operand beat or drain request after edge 4, one edge
before their own logic resets. The minimum lengths are derived in *Nonius-MXE
specification*, section Minimum reset lengths, and hold for any phase between the pin and
the clocks.

``rst_n`` alone does the following.

* ``op_ready`` and ``res_valid`` go low. The tile block in flight and any tile not yet
  drained are discarded, the checker and the drain are cleared and both buffers are free.
  A partition's ``drn_valid`` and ``sts_valid`` stay 0 from its own reset edge, also for
  a drain request taken at that edge. The source starts again with the first beat of a
  new tile block.
* The applied enable is 0 and the applied count one K-block until the first configuration
  copy applies (see Configuration). The copy arrives by itself.
* An injection copy that the core has not used is discarded, and the tile number restarts
  at 0.
* A core-side error event request is dropped (see Where requests meet).
* The ring registers are not touched.

``ring_rst_n`` alone does the following.

* Every ring register returns to its reset value, and the frames in the ring are
  discarded.
* The tile block in flight continues with its applied configuration, and an injection
  copy that a core has already taken is core state and is still applied.
* The CTRL defaults are then sent to the core like any other write and follow the rules of
  Configuration. If the engine runs with another count, that count stays applied until
  software clears ENABLE, and STATUS shows it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - checker read and a queued compute write on the 256x32 in one cycle
     - the read goes first, the write waits in the six-entry queue and the queue drains
       in order in cycles without a read. They never address the same word (the buffer
       bit differs).
   * - compute read of the 256x32 during a check
     - cannot occur, compute is then in a first K-block, which only writes
   * - compute and the checker or the drain on one buffer
     - cannot occur, a buffer changes owner only at the events in *Nonius-MXE
       specification*, section Buffer ownership, and ``op_ready`` holds the next tile
       block until a buffer is free
   * - correction write and the drain read of the same row
     - the correction is written first (slot at E0 + 140, first drain read at E0 + 145)
   * - check of one buffer and drain of the other
     - both proceed, they use different macros. The later tile block drains after the
       earlier one.
   * - ``op_ready`` rising and the last result beats of the buffer it waited for
     - order free, ``op_ready`` can rise while up to nine beats of that tile block are
       still to be transferred
   * - injection copy and the first beat of a tile block
     - the copy applies from the next tile block as defined in Fault injection. Seen from
       the ring the order is free within the crossing time, so the copy is sure to apply to
       a tile block when ARM is written at least 20 ``ring_clk`` cycles before its first
       beat.
   * - two entries on one element
     - both masks apply
   * - INJ writes while a copy is in flight
     - the copy holds the entries as they were when its transfer started
   * - a ring write of ARM = 1 at the edge at which ARM clears itself
     - the write wins, ARM stays 1 and a new copy is sent
   * - a ring write of ARM = 1 while ARM is still 1, before its clearing edge
     - ARM stays 1 until that edge, and no further copy is sent
   * - a new copy while an earlier one is unused
     - the new copy replaces the earlier one
   * - CTRL write and a tile boundary
     - the write applies at the first boundary that its copy reaches under the rules of
       Configuration. A copy reaching the core within a cycle of a boundary may apply at
       that boundary or the next, so the order is free.
   * - ring read and a register update at the same edge
     - the read returns the value before the update
   * - error event and a core reset
     - the reset drops the request. An event whose rising edge the ring side has already
       seen is counted with its own location, otherwise it is lost.
   * - error event and a ring reset
     - the ring side's previous-request register resets to 1, so a request that is high
       across the reset is not counted. A pending event is lost, as are the counters.
   * - status report and a ring reset
     - a report whose request is high across the reset is not taken, so STATUS reads 0
       until a report made after the reset arrives
   * - an error event while the previous one is in flight
     - the new event is dropped. This cannot occur with ``ring_clk`` running, since
       events are at least 4,160 cycles apart.
   * - configuration copy and a core reset
     - a request that is high across the reset is acknowledged but not taken, and the
       copy that follows carries CTRL as it stands. A CTRL write that completes at least
       three ``ring_clk`` periods before ``rst_n`` rises is in the first copy after the reset.
   * - injection copy and a core reset
     - a copy that the core has taken, or whose request rose before the core left reset,
       is lost, and ARM clears once the crossing completes
   * - ring frame and a ring reset
     - a frame in the ring is cut, and a cut frame writes nothing. The rest of a frame
       that runs while the reset ends is ignored, and the next frame after a cycle of
       valid low is taken.
   * - ring frame and a core reset
     - the ring is not affected, and STATUS reports the applied state of the core. STATUS
       keeps the last report from before the reset until the first report after it, within
       two transfers of the release.
