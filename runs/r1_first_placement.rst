R1: first synthesis and placement of both levels
=================================================

Commit ``7384c85``, ``make all`` from a clean build folder at eight threads
(1 min 9 s). Timing is at the SS corner with the scan flops, the clock gates,
5% derates and the locked uncertainty, with ideal clocks.

Sizing
------

The partition synthesized to 22,038 cells (4,430 registers, 6,436 um2 of
which 3,240 um2 are the nine macros) and placed at 25,467 cells with taps,
port buffers and repair. The plan's estimate is about 27,000 cells a
partition. With eight lanes the placed count is 6% below it, while ten lanes
would scale the logic to about 27,500 synthesized cells before the tree and
hold buffers, and would also change the operand stream width, the bank count
(88 macros instead of 72) and the top's outline. We keep eight lanes.

The top synthesized to 11,656 cells of its own (4,891 registers) and placed at
21,891 cells with taps and port buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Utilization
     - Core (um)
   * - ``mxe_part``
     - placement
     - +37.7
     - 0
     - +20.9
     - 53.1%
     - 123.8 x 108.0
   * - ``mxe_part``
     - global route, second repair
     - +56.6
     - 0
     - +20.5
     - 53.2%
     - 123.8 x 108.0
   * - ``mxe_top``
     - placement
     - -742.8
     - -735.0
     - -5.0
     - 82.2%
     - 529.2 x 263.5
   * - ``mxe_top``
     - global route, second repair
     - -346.0
     - -201.8
     - -5.2
     - 82.4%
     - 529.2 x 263.5

The partition meets the placed target. The top misses it by far.

Failing paths at the top
------------------------

From ``place_groute_failing.rpt``::

  u_sequencer.op_ready$_DFF_P_/D             937.1 1283.0 -346.0 (VIOLATED)
  u_drain.gen_entry[4].data_q[47]$_DFF_P_/D  939.6 1263.8 -324.2 (VIOLATED)
  scan_out[5] (output)                       570.0  803.5 -233.5 (VIOLATED)

- About 900 endpoints are the result FIFO's words. Each partition's
  ``drn_valid`` selects its 128-bit ``drn_data``, and the selected word feeds
  all eight FIFO entries in one cycle, across the die through the south strip.
  The placer strings about 40 buffers along it.
- ``op_valid`` to ``op_ready`` runs from the north pins to the south strip and
  back within the cycle after the 450 ps input delay, because the sequencer's
  next state depends on the drain's buffer state, and the ``op_ready`` flop was
  placed in the south strip.
- ``scan_en`` into the ring-domain scan enables (-330 ps) and the scan ports
  (-233 ps) are timed at 1 GHz by the flow's constraints, although they only
  switch in a scan sequence at 100 MHz.

Fixes that follow
-----------------

- Drain: a capture register for each partition column, selecting between its
  two partitions by a local tag, then the FIFO write from the four column
  registers a cycle later (one more stage on the lone-tile path).
- Sequencer: every input of ``op_ready``'s cone other than ``op_valid`` is a
  register, and the drain's buffer return is registered before use.
- Flow constraints: ``scan_en`` and the scan ports bounded at the shift
  period.

Fencing the drain and the sequencer into regions, a higher placement density
and more buffering were each tried on this database and made the top worse;
none is kept.
