========================
Nonius-MXE specification
========================

Nonius-MXE is a checksum-protected INT8 matrix multiply engine. It computes tiles of
C = A·B, 128 rows by 64 columns with INT32 accumulation, checks every tile against a row
and a column checksum, corrects a single faulty element in place and drains the tile on a
result stream. The engine is eight identical hardened partitions (``mxe_part``, instances
``u_part0`` to ``u_part7``) under a top level (``mxe_top``), built on ASAP7 in two speed
grades from one RTL, 1.0 GHz and 1.2 GHz, with the same function, cycle counts, outline
and pins. Configuration, the error log and fault injection sit on a register ring with its
own clock.

Ports, stream formats, ring registers and everything else that is seen from outside are
specified in *Nonius-MXE interface*. The accumulator memories are described in the note
*Bank map*.

Data flow
=========

A K-block covers K = 64 and is streamed as 130 row passes of 32 beats, so 4,160 beats.
Beat t of a pass carries k = 2t and 2t+1. Passes 0 to 127 carry row i of A with the
matching B rows, and passes 128 and 129 repeat B while the top puts A's checksum row in
place of A. A tile block is one to sixteen K-blocks (the count is a ring register), and the
K-blocks of a tile block accumulate into the same tile buffer.

The checksums work as follows.

* The top forms e[k], the sum of A[i][k] over the 128 rows (15 bits, signed). It goes to
  the lanes as two byte passes, the low byte unsigned in pass 128 and the high byte signed
  with weight 256 in pass 129. The lane multipliers therefore take a 9-bit operand.
* For each partition p the top forms f[k], the sum of B[k][8p+l] over the partition's
  eight columns (11 bits, signed).
* Data lane l of partition p accumulates C[i][8p+l]. The checksum lane (lane 8) multiplies
  A by f, so its row i holds the sum of the row's eight data lanes.
* Passes 128 and 129 of every lane add into the checksum row registers R[0..8]. R[j]
  holds the sum of column j over the 128 rows, and R[8] the sum of the checksum lane.

With no error, every row of eight data lanes sums to its checksum lane and every column
sums to its R, all modulo 2^32. The checker tests both after the last K-block.

Top pipeline
------------

From the operand pins to the multiplier inputs we use three register stages against a
budget of four. The spare stage is held in reserve for the M7 crossing to the south row.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Stage
     - Contents
     - Place
   * - S1
     - input register, loads ``op_data`` when a beat is transferred
     - top, north strip under the pins
   * - S2
     - column register for column c: the 9-bit A or e operands, the B slices and f pairs
       of ``u_part{c}`` and ``u_part{c+4}``, beat, pass, buffer, first and last markers,
       valid
     - top, north strip above column c
   * - S3
     - partition input register, which is also the multiplier operand register
     - partition, north edge

The e accumulators (64 of 15 bits) add the two A bytes of each beat in passes 0 to 127,
and pass 0 loads instead of adding. The f sums are formed between S1 and S2. The
sequencer in the north strip counts beats, passes and K-blocks, assigns tile buffers,
drives ``op_ready`` and applies the configuration. The accept (``op_valid`` and
``op_ready``) selects the next state of ``op_ready`` between two values formed from
registers in the north strip, so the path from ``op_valid`` to ``op_ready`` is only a few
gates long and stays near the operand pins. The S1 clock-gate enables and the beat
counters take the accept directly.

Only ``op_ready`` can stop the operand stream. Inside the engine there is no
back-pressure. Beats carry a valid bit, and ``op_ready`` falls only at a tile boundary.

Lanes
-----

Each partition has eight data lanes and one checksum lane. A data lane forms two 9-bit by
8-bit signed products per beat, registers them, and adds their sum into its lane
accumulator in a one-cycle loop. The first beat of a pass loads the accumulator. The
checksum lane does the same with 9-bit by 11-bit products of A and f.

At the end of pass i < 128 each lane sum is added, modulo 2^32, into row i of the tile
buffer (the old row is read early in the pass and held). In the first K-block of a tile
block the sum is written without adding. Passes 128 and 129 go to R instead, as R += sum
and R += sum << 8, with pass 128 of the first K-block loading. There are two sets of R,
one for each tile buffer.

Accumulator memories
--------------------

Each partition holds eight ``fakeram7_128x64`` banks and one ``fakeram7_256x32``. Bank
4u+g holds lanes 2g and 2g+1 of tile buffer u, addressed by row. The 256x32 holds the
checksum lane of both buffers at address {u, row}, which makes it the one macro that
compute and the checker can both want in the same cycle. The reasons for this map and the
macro placement are in the note *Bank map*.

Every macro sits behind a wrapper (``mxe_bank``, ``mxe_csum_bank``). Read data is valid in
the cycle after the read and is registered in that cycle. No macro is accessed with an
unknown address or write enable.

Checksum-lane macro
-------------------

While the checker reads buffer u, compute can only be in the first K-block of the next
tile block on buffer 1-u, because a check ends 141 cycles after the last beat. A first
K-block only writes. Its checksum-lane writes, one per 32-beat pass, enter a six-entry
queue and reach the macro in cycles with no checker read. Checker reads always have
priority, so the check issues its 128 row reads in 128 consecutive cycles.

At most four compute writes fall in the 128 read cycles, so the queue never holds more
than four entries and is empty again within four cycles of the last read. Compute reads of
the 256x32 begin only in a second K-block, more than 4,000 cycles later. The RTL asserts
both facts, a row read in each of 128 consecutive cycles of a check and no compute read of
the 256x32 while a check runs.

Access schedule
---------------

Every macro access is a read or a write of one word. The table gives the accesses that
each macro of a partition takes in one tile block of KB K-blocks on buffer u. For the
256x32 only the words {u, row} are counted, since the other half belongs to the other
buffer.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Phase
     - Bank 4u+g (``fakeram7_128x64``), reads and writes
     - 256x32 words {u, row} (``fakeram7_256x32``), reads and writes
   * - first K-block
     - 0 and 128
     - 0 and 128
   * - each later K-block
     - 128 and 128
     - 128 and 128
   * - passes 128 and 129 of any K-block
     - none
     - none
   * - check of buffer u
     - 128 and 0
     - 128 and 0
   * - correction, class 1 only
     - 0 and 1 in bank 4u + j/2, none in the other three banks
     - none
   * - drain of buffer u
     - 128 and 0
     - none
   * - whole tile block
     - 128 (KB + 1) and 128 KB, plus the correction
     - 128 KB and 128 KB

In every K-block, pass i < 128 writes row i once in the four banks and the 256x32. In a
later K-block the pass first reads the old row i from the same five macros in one cycle,
when beat 2 of the pass is in the partition's input register. A first K-block reads
nothing. Passes 128 and 129 add into R, which is held in registers, so they access no
macro.

The four banks' address registers load the row write one edge after the lane accumulators
hold the pass sum, and the checksum-lane word enters the queue at that same edge. The queue
can load the 256x32's address register one edge later at the earliest, so a word that
waits for no read reaches the macro one cycle after the banks' write. The queue's
occupancy is therefore the number of row writes that the banks have taken less the number
of compute writes that the 256x32 has taken.

A drain request reads only the two banks of its half, so each bank of the buffer is read
once for each row. Neither the drain nor the correction accesses the 256x32. Outside these
phases a buffer is idle, and its banks and its words of the 256x32 take no access.

Checker
-------

After the last beat of a tile block the checker owns its buffer u. Row r is read from the
four banks of the buffer and the 256x32 in one cycle. The stages below are counted from
the edge I_r at which the read of row r is issued (the macro address register loads).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - I_r
     - read issued, I_r = I_0 + r
   * - I_r + 1
     - macros capture the read
   * - I_r + 2
     - gather register, 288 bits (four banks and the checksum lane)
   * - I_r + 3
     - reduction tree register
   * - I_r + 4
     - row syndrome register s_r = (sum of the eight data lanes) - (checksum lane)

The check latency L from read issue to row syndrome is therefore 4 cycles, which is the
limit that the requirements set. Column sums colsum[0..8] accumulate the gathered rows. The
first row with s_r ≠ 0 is held as the suspect row (its index, s_r and its 288 bits), and
the rows with s_r ≠ 0 are counted, saturating at two.

After row 127 the column syndromes s_c[j] = colsum[j] - R_u[j] are formed for j = 0 to 8,
and the tile is classified at edge S_127 + 2, where S_127 = I_127 + 4.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Pattern
     - Class
     - Action
   * - every s_r and every s_c is zero
     - 0, clean
     - none
   * - exactly one row with s_r ≠ 0, exactly one data column j (0 to 7) with
       s_c[j] = s_r, and every other column syndrome (the other seven data columns and
       column 8) zero
     - 1, corrected
     - C[i][j] is rewritten as C[i][j] - s_r
   * - exactly one row with s_r ≠ 0, s_c[8] = -s_r and s_c[0..7] all zero
     - 2, checksum only
     - none (the error is in the checksum lane)
   * - no row with s_r ≠ 0 and exactly one column j (0 to 8) with s_c[j] ≠ 0
     - 2, checksum only
     - none (the error is in R)
   * - anything else
     - 3, uncorrectable
     - none

The correction is one 64-bit write of bank 4u + j/2 at row i, with the other lane of the
pair taken from the held row. Its address register loads at edge S_127 + 3, which is the
only write slot of the check. The outcome goes out on ``sts_valid`` and ``sts_class`` at
edge S_127 + 4, and to the partition's error log on the ring.

The rule for class 1 requires every other column syndrome to be zero. Without it, a row
with errors in several columns, one of which equals s_r, would be reported as corrected
while the other columns stay wrong (see *Design review*).

Drain
-----

When all eight partitions have reported ``sts_valid`` for buffer u, the top drains it in
row order. For each row it requests partition 0 half 0, partition 0 half 1, partition 1
half 0 and so on, 16 beats a row and 2,048 beats a tile. A partition answers a request
that its input register takes at edge D with ``drn_data`` at edge D + 3 (macro address
register at D + 1, output register at D + 3). The partition keeps no drain state.

The top's drain pipeline runs in the south strip. Below each partition column c a capture
register takes the answer of ``u_part{c}`` or ``u_part{c+4}``. It is selected by a request
tag registered beside it rather than by the partitions' ``drn_valid``, so no answer
crosses the strip in the cycle in which it is captured. In the next cycle the result FIFO
is written from the four capture registers, again under a registered tag.

Requests are issued at most one per cycle against credits of an eight-entry result FIFO
ahead of ``res_*``. A request whose register loads at edge E gives its beat in the capture
register at E + 5, in the FIFO at E + 6 and, with the FIFO empty, in the ``res_*``
registers at E + 7. With ``res_ready`` high the beat transfers at E + 8 and returns its
credit for a request at E + 9. Nine credits therefore cover the loop and keep the stream at
one beat per cycle. The FIFO and the ``res_*`` registers hold nine beats, so ``res_ready``
may fall in any cycle without losing a beat.

The drain's reports to the sequencer (a check complete, a buffer returned) are registered
in the north strip before use. The sequencer therefore sees a returned buffer one edge
after its last beat is captured.

Tile blocks are drained in the order in which they were checked. If a check completes
while the previous buffer is still draining (``res_ready`` held low), the top keeps that
buffer's classes and drains it next.

Buffer ownership
----------------

Each tile buffer passes through three owners in a fixed order.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Owner
     - From
     - Until
   * - compute
     - the first beat of a tile block, which takes the free buffer
     - the last beat of that tile block (edge E0)
   * - checker
     - E0
     - ``sts_valid`` at E0 + 141
   * - drain
     - ``sts_valid``
     - the top captures the buffer's last beat from its partition, and the buffer is free
       one edge later

After a core reset both buffers are free and the first tile block takes buffer 0. The
buffers then alternate, because tile blocks complete in order. The check of u and compute on
1-u meet only at the 256x32, where the queue above orders them. The correction write at
E0 + 140 precedes the first drain read of the same buffer at E0 + 145.

Ring, configuration and error log
=================================

The ring is an 8-bit daisy chain with a frame valid on ``ring_clk``. It runs from the
``ring_in`` pins through the top node, then ``u_part0`` to ``u_part7``, to the top's
output register and the ``ring_out`` pins. Each node is one register stage, so a frame
leaves 10 ``ring_clk`` cycles after it enters. The top node holds the configuration
(enable and K-blocks per tile block) and the engine status. Each partition node holds its
error log and two fault-injection entries under one arm.

Crossings
---------

Every transfer between ``clk`` and ``ring_clk`` uses ``mxe_handshake``, a four-phase
request and acknowledge crossing with two-flop synchronizers (``mxe_sync``). Its source
loads a held-data register when a transfer starts and raises the request one cycle later.
The destination loads its own data register when the synchronized request rises, and the
acknowledge is the synchronized request, registered. The source drops the request when it
sees the synchronized acknowledge and starts the next transfer only after it has fallen.
These are the only modules with two clocks. One transfer takes at most 10 ``ring_clk``
periods plus 10 ``clk`` periods.

.. list-table::
   :header-rows: 1
   :widths: 20 22 12 46

   * - Instance
     - Direction
     - Width
     - Use
   * - ``u_cfg`` (top)
     - ring to core
     - 5
     - CTRL copy, sent continuously
   * - ``u_status`` (top)
     - core to ring
     - 6
     - STATUS copy, sent continuously
   * - ``u_inj`` (partition)
     - ring to core
     - 90
     - fault-injection entries, sent while INJ_ARM is set
   * - ``u_evt`` (partition)
     - core to ring
     - 29
     - error events, one per check of class 1 to 3

Every instance resets the destination's previous-request register to 1 (PREV_RESET), so a
request that is high across a destination reset is acknowledged but not taken, and its
data is dropped. After its reset a destination takes only a request that rises later,
whose data the source loaded at most one source clock period and two destination clock
periods before the destination left reset. Because the configuration and status channels
restart a transfer as soon as the previous one ends, both levels hold the other domain's
latest values again after either reset alone, with no extra logic.

Configuration
-------------

The core keeps the last CTRL copy as its shadow. The K-block count is applied only at
idle with the engine disabled, the enable only at a tile boundary, and an enable of 1 only
once the shadow's count has been applied. A count written after the disable has applied
therefore takes effect before the next enable. Without that last condition, an enable
written after a new count could apply while the engine is still draining, and the next
tile block would run with the old count while the source sends the new one. The exact
rules are in *Nonius-MXE interface*, section Configuration, and STATUS reports what is
applied.

Error events and fault injection
--------------------------------

Each check of class 1, 2 or 3 sends one event (class, row, lane, tile number) to the
partition's node, which counts it in saturating counters and keeps its location in LAST.
The event data register is loaded when the request rises, holds still while it is high and
has no reset. The ring side counts on the rising edge of the synchronized request.

We keep an uncorrectable location in LAST until software clears it, so that later
corrected or checksum-only events cannot overwrite it.

* While LAST holds class 3, events of class 1 and 2 are counted but leave LAST unchanged.
  A class 3 event always loads LAST.
* An owned ring write to LAST clears it, whatever its data, and the next event of any
  class loads it.
* When a clearing write and an event take effect at the same ring edge, the write clears
  first and the event then loads LAST, whatever its class, so the event that meets a clear
  is not lost from LAST.
* A ring reset clears LAST with the counters, and the hold starts again from 0.

Every event is counted, whatever happens to LAST. The exact edges are given in
*Nonius-MXE interface*, section Error log.

This rule came in with release 1.2, where it was made on metal only over a base with
release 1.1's rule (every event loads LAST, and LAST is read-only). From release 1.3 it is
the RTL's own rule.

Fault injection uses two entries under one arm, so that a single tile can receive an
uncorrectable pattern. Once the arm has been copied to the core, both enabled entries XOR
their masks into the final write of their elements in the next tile block. The register
fields and the exact timing are in *Nonius-MXE interface*, sections Ring and Fault
injection.

Clocks, resets and test
=======================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz (1.2 GHz in the 1.2 GHz grade) in ``func``, 100 MHz in ``shift``
     - core logic at both levels. ``func`` also holds with ``clk`` at 100 MHz, with the
       same function and cycle counts.
   * - ``ring_clk``
     - 100 MHz in both modes
     - ring nodes and the ring side of every crossing, asynchronous to ``clk``. It may stop
       in ``func``. The engine runs on, and each partition keeps at most one error event
       until the clock returns and drops later ones.

The two clocks are asynchronous groups. The only paths between them are inside the
crossing modules, where the held data is stable for at least two destination cycles
before it is captured.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the top's pins. No flop in
the design has an asynchronous reset or set, since the ASAP7 scan flops have none. In each
domain the pin passes through ``mxe_sync`` (two flops without reset) into one reset
register, whose output drives every synchronous reset of that domain in the top and the
partitions' reset inputs. Each partition registers its reset input once more before use,
which also gives the partition's reset tree a full cycle.

We count edges of the domain's own clock, with the pin change set up before edge 1.

* Assertion. The top's reset register is asserted after edge 3 and the partitions' after
  edge 4. Registers take their reset values at edge 4 in the top and edge 5 in the
  partitions.
* Port closing. ``op_ready``, ``res_valid`` and ``ring_out_valid`` are 0 after edge 3, so
  no transfer takes place at a top port at edge 4 or later while the reset lasts. These
  three port registers are cleared from the synchronizer output, one edge before the rest
  of the top's logic, so they close at the edge at which that logic enters reset. They
  also stay cleared while the reset register is asserted, and they are plain registers
  with no gate after them. The top node ignores ``ring_in`` from edge 4 on. A
  partition receives no operand beat or drain request after edge 4, because the top's S2
  and request registers are cleared at edge 4, one edge before the partition resets.
* Release. The top's reset register reads 0 after edge 3 and its logic updates normally
  from edge 4. The partitions follow one edge later. A ring frame whose first byte is
  sampled at edge 4 is accepted. ``op_ready`` stays low until a configuration copy has
  been applied.

A pin change that arrives close to edge 1 may be seen one edge later, which shifts every
count above by one.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Every register with a reset value takes it at the first reset edge, and the pipelines are
emptied through their valid bits, so the minimum lengths are set by the crossings. A reset
of one domain must last until each handshake source in that domain reads its synchronized
acknowledge as 0, because a source that leaves reset with a stale acknowledge could
complete a transfer that the destination never took and reload its held data while the
destination samples it.

Take a core reset and the status channel, whose source is in the core. Its request falls
at the core's first reset edge. The ring side's synchronizer shows the fall within three
``ring_clk`` edges of the next one, and the acknowledge register follows one edge later,
so the acknowledge falls within 4 T_ring. The core's synchronizer shows that within
another 3 T_clk. The core must therefore still be in reset 4 T_ring + 3 T_clk after its
first reset edge. A pin held low for a time τ gives reset edges that span at least
τ - 2 T_clk, because the synchronizer may miss the first and the last cycle of the pin's
low time. So τ must be at least 4 T_ring + 5 T_clk. The partition's event channel gives
the same figure, since its extra reset stage shifts both ends equally.
Destinations in the reset domain need nothing, because a destination follows its
synchronized request. The ring reset is the mirror case with the configuration and
injection channels.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Reset
     - Derived need
     - At the functional clocks
     - Minimum length
   * - ``rst_n``
     - 4 T_ring + 5 T_clk
     - 45 ns (44.2 ns in the 1.2 GHz grade)
     - 4 ``ring_clk`` periods plus 8 ``clk`` periods (48 ns, 46.7 ns)
   * - ``ring_rst_n``
     - 5 T_ring + 4 T_clk
     - 54 ns (53.3 ns)
     - 8 ``ring_clk`` periods (80 ns)

The core reset keeps a margin of three ``clk`` cycles over its need, and the ring reset a
margin of more than two ``ring_clk`` cycles.

When both resets are applied, as at power-up, the core must not leave reset before the
ring side of every crossing has. The ring reset reaches a partition's ring registers at
the fifth ``ring_clk`` edge after its pin falls (three synchronizer and register edges at
the top, one partition stage, one edge for the registers to take their values), and the
core's synchronizers need two ``clk`` edges more to show those values. Until then a
crossing's ring side can hold an unknown request and unknown data, and a core that has
left reset would take them once the request falls and rises again. So ``rst_n`` must stay
low until at least 5 ``ring_clk`` periods plus 8 ``clk`` periods (58 ns at 1.0 GHz,
56.7 ns in the 1.2 GHz grade) after ``ring_rst_n`` has fallen. The four-state reset
simulation and the ``reset_both_min`` run apply exactly these lengths. What each reset
does is stated in *Nonius-MXE interface*, section Resets.

Clock gating
------------

Wide register groups with a common enable sit behind ``mxe_clock_gate``, which wraps
``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``. The main groups are the
operand and product registers (gated by beat valid), the checker registers (gated by check
activity), the e accumulators and the drain data registers. A register with a reset value
is either not behind a gate or its gate's enable includes the reset, so that a reset
reaches it with no other activity and after a scan load.

Scan
----

Both domains are fully scanned, with one clock per chain and no lockup latches. In
``shift`` both clocks run at 100 MHz and ``scan_en`` is free, so that its own paths are
timed. Each partition has four
core chains and one ring chain (``scan_in[3:0]`` and ``scan_in[4]``). The top has four
chains of its own, brings every partition core chain out to its own pins, and concatenates
the ring chains along the ring.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Top index
     - Chain
   * - 0 to 3
     - the top's own core chains
   * - 4 + 4p + c
     - core chain c of ``u_part{p}`` (p = 0 to 7, c = 0 to 3)
   * - 36
     - the ring chain: the ring chains of ``u_part0`` to ``u_part7`` in ring order, then
       the top's ring flops

The chains are stitched in layout. In RTL, ``scan_in[4+4p+c]`` drives
``u_part{p}.scan_in[c]``, ``scan_out[4+4p+c]`` is ``u_part{p}.scan_out[c]``,
``scan_in[36]`` drives ``u_part0.scan_in[4]``, ``u_part{p}.scan_out[4]`` drives
``u_part{p+1}.scan_in[4]``, ``scan_out[36]`` is ``u_part7.scan_out[4]``, and
``scan_out[3:0]`` is 0. The partition ties ``scan_out`` to 0 in RTL, so every bit of the
top's ``scan_out`` is 0 in RTL. The top's own ring flops are inserted in layout between
``u_part7.scan_out[4]`` and ``scan_out[36]``, so every partition input stays as the RTL
connects it.

Partitions and floorplan
========================

The design has two levels. ``mxe_part`` is hardened once and placed eight times, all in
R0. ``mxe_top`` holds the operand and drain pipelines, the sequencer, the top ring node and
the crossings.

RTL freeze
----------

The RTL is frozen at commit ``208acdf``. Its benches reach 100% of the lines at both
levels and 99.5% (partition) and 99.7% (top) of the branches, against a bar of 90%. Later
RTL changes need a reason from a report, a review or a failing test, and coverage runs in
CI.

One change followed the freeze. The top's power report of run R5 gave 474 mW, of which
the SRAMs' own Liberty power was about 2.8 mW a macro, almost all clock edges at idle
macros, and the top's IR drop missed its share. Each SRAM's clock now passes a clock gate
enabled by the registered request (``ce_q``), with scan enable on its test input. The
ports and the cycle timing are unchanged. Run R7 records the figures before and after.

Outlines
--------

The partition's core is sized from the netlist with the scan flops already swapped in,
A_core = (A_cells + A_macros) / 0.52, since sizing before the swap would overshoot 52%
once about 4,400 flops become scan flops (R11). The first synthesis gave 22,038 cells
(4,430 registers) and 3,196 µm² of standard cells. With the scan flops in, the cells,
macros and taps give 52.0% of a core of 123.82 x 108.00 µm (13,373 µm²), in a die of
125.98 x 110.16 µm (13,878 µm²). The placed partition holds 25,467 cells, 6% under the
27,000 of the first estimate, so we keep eight lanes (ten would change the stream width,
the bank count and the top's outline). The nine macros cover 24% of the core.

The outline was frozen with the RTL at this size. The flow still computes the core that
52% of each netlist needs, fails when it exceeds the frozen core, and builds the frozen
one. The netlist with the SRAM clock gates needs 123.66 x 108.0 µm and fills 51.9% of the
frozen core at the floorplan (run R8).

Both grades start at 51.98% of the frozen core. The tree and setup repair add about 3
points in the 1.0 GHz grade and about 5 in the 1.2 GHz grade, whose repair sizes in LVT,
and the hold cells that remain once the SRAM clocks, the partition inputs and the scan
order are scheduled add under one point. The final check therefore bounds the placed
partition at 56% in the 1.0 GHz grade and 58% in the 1.2 GHz grade.

The top is four partitions wide and two high, with plain channels of 8.42 µm between
columns and 8.64 µm between the rows and no rows in them. With 2.16 µm core margins, a
21.6 µm north strip and a 13.0 µm south strip, the die is 533.52 x 267.84 µm
(142,898 µm², 1.99:1). The strips are sized by the outline rather than by their logic
(about 12,600 cells), which leaves them lightly filled.

.. code-block:: text

    north edge: op_* pins in column order, A bytes, clk and rst_n at the middle
   +----------------------------------------------------------------+
   | north strip: S1, f, S2, e accumulators, sequencer               |
   | u_part0  | u_part1  | u_part2  | u_part3       (north row)      |
   | plain channel, at most 12 um                                    |
   | u_part4  | u_part5  | u_part6  | u_part7       (south row)      |
   | south strip: drain requests, capture, result FIFO               |
   +----------------------------------------------------------------+
    south edge: res_* pins    west edge: ring_*    east edge: scan_*

If the measured partition changes, the top follows it. Its width is 4 W_part + 3 x 12 µm
+ 16 µm, its height half the width, and the strips take what the rows leave.

Top pins
--------

The operand pins are ordered by column, so that each partition pair's B slices run
straight south.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - North edge, west to east
     - Pins
   * - over column 0
     - ``op_data[143:16]`` (``u_part0``), then ``op_data[655:528]`` (``u_part4``)
   * - over column 1
     - ``op_data[271:144]`` (``u_part1``), then ``op_data[783:656]`` (``u_part5``)
   * - middle
     - ``op_data[15:0]``, ``op_valid``, ``op_ready``, ``clk``, ``rst_n``
   * - over column 2
     - ``op_data[399:272]`` (``u_part2``), then ``op_data[911:784]`` (``u_part6``)
   * - over column 3
     - ``op_data[527:400]`` (``u_part3``), then ``op_data[1039:912]`` (``u_part7``)

Within each slice the bits run in ascending order from west to east, which keeps each
partition's f adder local. The A bytes fan out east and west along the north strip. The
result stream is on the south edge, the ring pins with ``ring_clk`` and ``ring_rst_n`` on
the west edge, and the scan pins on the east edge.

Partition floorplan
-------------------

The partition's pins are ``opr_*``, ``clk`` and ``rst_n`` on the north edge, ``drn_*`` and
``sts_*`` on the south edge, ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``scan_en`` and
``scan_in`` on the west edge, and ``ring_out_*`` and ``scan_out`` on the east edge.

The eight banks stand in two columns of four at the west and east edges with their pins
facing inward, and the 256x32 stands at the south middle beside the checker and the
reduction tree. The lane array fills the middle, with operands entering from the north and
the drain leaving south. The lane array must keep its channels open along the macros' pin
edges, where the 288-bit row gather is collected. The placement is detailed in the note
*Bank map*, section Placement.

Both levels carry spare cells, so that a later release can make a small functional change
on metal only. The spares come in clusters of 14 RVT cells, each cluster with its own
``TIELOx1`` that holds every spare input low. Outputs are left open.

.. list-table::
   :header-rows: 1
   :widths: 20 35 10

   * - Kind
     - Cell
     - Count
   * - inverter
     - ``INVx2``
     - 2
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 1 each
   * - AO22, OA22
     - ``AO22x1``, ``OA22x2``
     - 1 each
   * - XOR2
     - ``XOR2x1``
     - 1
   * - buffer
     - ``BUFx2``
     - 1
   * - flop
     - ``DFFHQNx1``
     - 2

The clusters are placed and fixed right after a level's first global placement, before
the final cell count is known, so each level takes a share of the cells (taps left out)
placed at that point that comes to about 1% of its final placed cells. Port buffers,
repair, the tree and hold buffers took the partition from 21,853 cells at the first
placement to 26,632 placed and the top from 12,592 to 23,338 in release 1.1. The
partition therefore takes 1.2% and the top 1.85%, rounded up to whole clusters of 14.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 32 26

   * - Level
     - Cells at first placement
     - Clusters
     - Position
     - Spares and tie cells
   * - ``mxe_part``
     - 21,853
     - 19
     - 2 at the centroid of the ring node's registers (``u_node.*``), 17 in a grid over the
       lane array between the bank columns
     - 266 and 19
   * - ``mxe_top``
     - 12,592
     - 17
     - 2 at a fixed centre, (58.839, 242.275) µm, the centroid of the top ring node's
       registers (``u_node``) at the 1.0 GHz grade's first placement; 10 in the north strip
       and 5 in the south strip
     - 238 and 17

Each cluster stands in two abutting rows at the free window nearest its target, clear of the
taps, of the other clusters and of the macros' 2.16 µm keep-out (the checksum macro's
included). The top's strips share their clusters by row area, and the channels hold none.
The spares are named ``spare_cNN_<kind>_<i>`` (the tie cell ``spare_cNN_tielo``), and the
place stage lists them with their cluster and position in ``spares.csv``. They are
``dont_touch`` together with their tie nets, so they are never resized, buffered or moved.
The spare flops have D and CLK tied low, which keeps them off the scan chains and the clock
tree. The layout gate accepts their clock pins, and only theirs, as unclocked, and the
floorplan check counts the spares apart from the utilization.

Both speed grades carry the same spares at the same places. The top's two ring-node
clusters take a fixed centre because each grade's own first placement puts the ring node's
registers a few microns apart. The spare lists ``doc/mxe_part_spares.csv`` and
``doc/mxe_top_spares.csv`` give every spare's master, lower-left corner and role, and each
grade's final layouts are held to them.

Routing layers and the M7 budget
--------------------------------

Partitions route signals and supply on M1 to M6. The top routes signals on M1 to M7 and
its supply on M8 and M9. Every third M7 track is kept free for the chip's own wiring over
the block and is blocked in the top's floorplan, so the top may use two of every three.

M7 runs north to south at a 64 nm pitch, so one 126 µm column has 1,968 tracks, of which
1,312 are usable. The south row's operands cross a north-row partition, and the north
row's drain crosses a south-row partition.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Over
     - Wires
     - Tracks
     - Share
   * - a north-row partition
     - 185 operand wires of the partition below, 38 feed lines
     - 223
     - 17%
   * - a south-row partition
     - 132 drain and status outputs and 10 drain request inputs of the partition above,
       38 feed lines
     - 180
     - 14%

The crossing is about 112 µm (one partition height and the channel). M7 has about
12.5 Ω and 0.15 fF per µm, so an unbuffered crossing is about 1.4 kΩ and 17 fF, and one
repeater keeps it well inside the port budgets below.

Power grid and IR drop
----------------------

M6 and M8 both run east to west, so every join from the top's M8 straps to a partition's
M6 straps needs M7. Over each partition the top lays a 0.48 µm M8 strap over every M6
strap of its own rail, and joins them with single-track M7 feed lines on unreserved
tracks. The feed lines stand 6.72 µm apart, 19 positions per rail across a partition and
one pair in each channel, the 38 feed lines over a partition counted in the M7 budget
above. The M8 straps are grown away from the other rail's strap of the pair, since the
pair's 0.096 µm gap allows M8 widths up to 0.5 µm only. Above them, 2 µm M9 straps at
a 6 µm pitch (the kit's widest M9) carry the block from the chip's micro-bumps.

The IR-drop limit of 3% per rail is divided as 0.75% in the partition and 2.25% at the
top, because their drops add. The top takes the larger share since it carries the whole
block's current from the bumps through M9, M8 and the feed lines, while a partition
carries only its own over short M6 straps. The partition measured 0.74% with the SRAM
clocks free-running (run R4). The macros count 3 mW per 128x64 and 2 mW per 256x32 at
full rate, 26 mW per partition and 208 mW for the block, on top of their own Liberty
power. The partition's IR run is fed at the M7 feed points, not along the whole length of
its M6 pins, so that the drop along M6 falls in the partition's share.

Each SRAM's clock passes a clock gate that opens only in the cycle after a request
(``mxe_bank``, ``mxe_csum_bank``). The SRAM model charges its clock-pin energy on every
edge whatever its chip enable, and a bank is accessed once or twice in a 32-beat pass, so
with free-running SRAM clocks most of the block's SRAM power was clock edges at idle
macros (run R7).

Budgets
=======

Core timing
-----------

The core period is 1,000 ps in the 1.0 GHz grade and 833 ps in the 1.2 GHz grade, at SS
(0.63 V, 100 °C) with 30 ps of setup uncertainty and 5% OCV. Hold uses 8 ps of uncertainty
and is met at SS and FF. The ring clock has 10 ns with 300 ps of setup uncertainty in both
grades, and the shift mode runs both clocks at 100 MHz. No stage is added in the 1.2 GHz
grade, so every cycle count below holds for both.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - External delay
     - Note
   * - ``op_valid``, ``op_data`` in, ``op_ready`` out
     - 450 ps
     - the stream's own budget applies to its ready
   * - ``res_ready`` in, ``res_valid``, ``res_data``, ``res_last``, ``res_status`` out
     - 400 ps
     - as above
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - 4 ns of 10 ns
     -
   * - ``rst_n``, ``ring_rst_n``
     - not timed
     - asynchronous, into a two-flop synchronizer
   * - ``scan_in`` in, ``scan_out`` out
     - 4 ns of 10 ns
     - ``shift`` only
   * - ``scan_en``
     - 4 ns of 10 ns
     - ``shift`` only, held at 0 in ``func``

The port budgets are the same absolute figures in both grades. The S1 input paths keep
about 500 ps after the external delay and uncertainty, and about 330 ps in the 1.2 GHz
grade. Every top output is a register.

Partition ports
---------------

Every partition output is a register, and no path runs from a partition input to an
output. The partition's port budgets follow from the two boundary paths.

* Inputs arrive 300 ps after the clock edge at the partition's pins. The top's share
  covers the clock-to-output of S2 (or of the drain request register) and the 112 µm M7
  crossing with one repeater, which we estimate at about 150 ps at SS, so the top keeps
  about 150 ps of margin. The partition keeps 670 ps after uncertainty. That leaves room
  for ``opr_valid``, which drives the enables of the clock gates over the operand and
  product registers and is required well before the clock edge.
* Outputs leave 250 ps before the clock edge. The top's share is a wire from the partition
  pin across a partition and the channel to the capture register in the south strip, with
  no clock-to-output, so after uncertainty and setup it keeps about 200 ps for a crossing
  that we estimate at about 70 ps. The partition keeps 720 ps for a register at its south
  edge.
* ``rst_n`` is timed as an input with the same 300 ps, since it comes from the top's reset
  register, and ``ring_rst_n`` with the ring ports' 4 ns.
* The ring and scan ports keep 4 ns of 10 ns, as at the top.
* Minimum output delays are 0 ps. Minimum input delays are the earliest change of each
  group after the partition's mean register arrival at FF, where hold is at risk, and are
  given below for each grade.

The operands come from the top's S2 registers and the drain requests from its drain
request registers, so each group's earliest change is the least clock-to-output of the
driving registers and the wire to the partition pin, less the partition's clock offset
against those registers. We take these flat terms from release 1.4's tops, measured at the
partition pins against the partition's mean register arrival at FF, and keep about 5 ps
for the OCV of the top's clock branches, which the partition cannot see. The 1.2 GHz
grade's drivers are LVT, so its figures are lower. ``rst_n`` keeps 0 ps, as do the core
scan inputs, which come from top ports, and the ring inputs, which come from the
preceding partition. The shift mode serves both grades and takes the 1.2 GHz figures.
Flat timing at FF across both levels proves the figures in both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Inputs
     - Earliest change, 1.0 GHz
     - Minimum delay, 1.0 GHz
     - Earliest change, 1.2 GHz
     - Minimum delay, 1.2 GHz
   * - ``opr_*``
     - 22.4 ps
     - 17 ps
     - 17.5 ps
     - 12 ps
   * - ``drn_req``, ``drn_buf``, ``drn_row``, ``drn_half``
     - 31.3 ps
     - 26 ps
     - 18.5 ps
     - 13 ps
   * - ``rst_n``, ``ring_*``, ``scan_*``
     -
     - 0 ps
     -
     - 0 ps

Both levels apply the 30 ps uncertainty to the boundary path, so the budgets are
conservative by that amount. The 1.2 GHz grade keeps the same input and output delays, so
the partition keeps 503 ps after an input and 553 ps before an output.

Drivers and loads
-----------------

Every input at both levels, the clocks included, is driven by ``BUFx2_ASAP7_75t_R``, and
every output carries 4 fF. These values stand for the chip's neighbouring logic. Only the
constraints from which the timing views are written leave the driving cells out (see
Clock plan).

The partition's drain and status outputs (``drn_valid``, ``drn_data``, ``sts_valid``,
``sts_class``) carry 20 fF at a slew of at most 50 ps instead. At the top a north
partition's outputs cross the south partition on M7 to the drain strip, about 17 fF with
no place for a buffer, so the partition's drivers are sized and timed for that load in its
layout and sign-off constraints. Synthesis leaves the load out, because it grows the
netlist beyond the frozen core.

Clock plan
----------

``clk`` enters at the north middle. The top's tree serves the two strips and the eight
partition clock pins. Each partition clock pin is a sink whose latency is the partition's
own insertion delay, taken from its timing views, and the top balances its registers to
it, with the partitions' registers reached no later than the top's and less than one
delay stage (about 20 ps at FF) before them on global routes, since a late partition
costs hold cells on its operand and drain-request inputs. ``ring_clk`` enters at the west edge and drives a small tree along the ring.

The partition's timing views are written from the routed partition, one corner per
session, from an SDC without ``set_driving_cell``. With a driving cell on the clock port
the views add about 25 ps to every arc, the top balances to that latency, and boundary
hold that passes at both levels fails flat by about 22 ps at FF.

Clock schedule
--------------

The tree builder reaches every sink of a clock at about the registers' mean. Three
groups are then scheduled apart from it after the tree, by the clock scripts, because the
hold paths into them would otherwise need delay cells.

* SRAM clocks (partition). The SRAM views hold every input 50 ps after the clock at every
  corner, and the registers that launch into a macro (``ce_q``, ``addr_q``, ``we_q``,
  ``wdata_q``) stand beside it with one inverter after them. Each macro's clock gate
  (``u_ram_gate``) therefore takes its clock up its branch of the tree, one buffer at a
  time, until the macro is clocked at least 20 ps before the earliest of its launch
  registers at FF. Hold (50 ps), uncertainty (8 ps) and the OCV of the branches that
  differ (about 6 ps) come to 64 ps, the least clock-to-Q and inverter to about 55 ps at
  FF, and the 20 ps keeps the last buffer off these paths. The write paths give the time
  from setup, which they have to spare, and the read paths (218 ps to ``rd_out``, then the
  row gather) gain it. The figures are ``sram_advance`` in ``flow/mxe_part/cts.tcl`` and
  ``flow/mxe_part/final.tcl``, which checks the schedule.
* S1 (top). ``op_data`` has 0 ps of hold at the top's mean register arrival, and with OCV
  over the whole insertion S1 would have to be clocked about 25 to 33 ps before the mean
  at FF to take it without a delay cell, about twice that at SS. The sign-off holds every
  register on a port path within 5% of the period of the mean at every corner (50 ps at
  1.0 GHz, 41.7 ps at 1.2 GHz), and S1's gates take their enable from ``op_valid``, the
  top's tightest path at SS in the 1.2 GHz grade, so the gates' own clock must not move.
  S1's four column gates are therefore one size up and drive their leaf buffers
  themselves, without the root buffer that the tree builder put below each of them.
  S1 is reached one buffer ahead of the mean, the gates' clock and the enable keep their
  time, and at least one delay cell per ``op_data`` bit stays. S2 keeps its place, since the step
  from S1 to S2 can take up only about 19 ps.
* S1 columns (top). The tree builder balances the four column gates on placement
  estimates, and routed wires can part them by 15 ps. After the tree the clock script
  reads the gates on global routes and aims each column's registers at the earliest
  column's, but no further ahead of its own S2 column than in that column. A gate that
  misses its aim by more than 5 ps in the 1.0 GHz grade, or 10 ps in the 1.2 GHz grade,
  where the gates' estimate on global routes lay up to 9 ps from their routed arrivals
  and the enable has no setup to give, gets a feed of its own from a net above it on its
  own branch: a head buffer beside the tapped driver, so that the tapped net takes one
  input pin and none of the wire, and, for a long way, a second buffer near the gate.
  The net, the buffers and their place are chosen by trial.
* Scan order (both levels). Once the tree stands, each chain is stitched again, with the
  flops of one leaf buffer together and the leaves in 15 ps bands of FF arrival, the
  latest band first, so that no shift link captures much later than it launches.
  Membership, length, both ends and the scan ports of every chain stay.

Moving S1 moves the top's mean, which every top port budget counts from, because S1 is
1,024 of the top's 5,460 registers. The clock tree reports of each level and grade
(``make clock-report``) give the insertion delay, the register skew, the groups' offsets
from the mean and each macro against its launch registers, at SS and FF.

Hold margin and flat timing
---------------------------

Every port path of the partition keeps at least 6 ps of hold slack at FF beyond the 8 ps
uncertainty, to cover the difference between per-level and flat timing. The top's port
paths (at its ports and at the partitions' pins) are repaired the same way, after the tree
and again after routing. A path between two of the top's own registers times alike per
level and flat, and is repaired after routing alone, on extracted wires, to 2 ps beyond the
uncertainty; on placement estimates the step from S1 into S2 had taken delay cells that the
routed paths did not need. Sign-off's extraction has read such a path up to 5.2 ps worse
than the flow's, where the capture register sits behind another clock gate than the launch
register, so the routed top is timed again on OpenRCX's extraction, which is sign-off's,
and a hold ECO stage gives each end under 1 ps of hold there its hold cells before fill.
The project's flat timing script times both levels together at SS, TT and FF, with the
partitions' netlists and parasitics in place, and runs before every top sign-off. It fails
on negative slack at any corner and on setup at SS under the grade's flat floor, +24.0 ps
at 1.0 GHz and +5.5 ps at 1.2 GHz.

Cell and kit rules
------------------

* SLVT cells are at most 25% of the cells at each level and of the block (eight
  partitions and the top), counted by the project's script on the final layouts. LVT is
  unrestricted.
* The 1.0 GHz grade maps to RVT first and LVT where time is short. The 1.2 GHz grade
  works in LVT and gives slack back in RVT during repair, and SLVT enters only by a
  scripted swap of the cells on paths that still miss after routing. The clock gates
  stay the ``ICGx1`` that the RTL instantiates, except S1's four column gates, which are
  one size up (``ICGx4``) in layout so that they drive their leaf buffers (see Clock
  schedule), and LVT in the 1.2 GHz grade, whose shortest top path is their enable.
* The flow runs on a reduced copy of the platform, made at run time outside the
  repository, without the withdrawn ``fakeram7_64x256`` views. The project's check fails
  on any instance of that shape in any netlist at either level.

Performance
===========

A K-block is 4,160 beats, so with one K-block per tile block (K = 64), no bubbles and
``res_ready`` high the engine accepts one tile block every 4,160 cycles, and KB times as
many cycles for KB K-blocks. Each partition performs 16 multiply-accumulates
per cycle, 128 for the engine, and 128 of every 130 passes are data.

The check and drain of a tile block run while the next one streams in. Counting from the
edge E0 of the tile block's last beat, the check ends with ``sts_valid`` at E0 + 141
(about 140 cycles). The drain starts at E0 + 143 and its 2,048 beats leave by E0 + 2,198.
The buffer is needed again at the first beat of the tile block after next, at E0 + 4,161
at the earliest, so the result stream can be held back for about 1,960 cycles per tile
block before ``op_ready`` falls.

For a lone tile block the first result beat transfers 151 cycles after its last operand
beat, of which 4 are the check latency. The stage-by-stage count is in
*Nonius-MXE interface*, section Lone-tile latency.
