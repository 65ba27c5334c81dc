R3: top routed to GDS, flat timing and the top's first sign-off run
====================================================================

The top was taken from placement to GDS at commit ``58c278b`` and again, after
the fixes below, at ``aa2733a`` (``make all`` at eight threads, 1 min 44 s
from the top's placement on). The figures in the table are from
``aa2733a``.

Clock tree
----------

Balancing the top's tree to the partitions' view latency with the tree
builder alone failed: the south row's clock pins sit in the plain channels,
where no buffer can stand, so the builder reached them through the south strip
at about 440 ps and then put the top's registers at about 750 ps, with 331 ps
of skew and -104 ps of hold after 4,000 hold buffers. The tree script now
takes the partition pins off the register tree, builds the register tree from
a strong root, drives the partition pins from a small trunk in the north strip
(one buffer per column for both its partitions) and pads the early side.
From ``partition_clock.rpt``::

  clk slow: partition registers against the top's, 4.2 to 16.9 ps
  clk fast: partition registers against the top's, -1.5 to 9.3 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - placement, estimate
     - -221.5
     - -
     - drain requests to ``u_part0`` and operands to the south row, before repair
   * - placement, after global-route repair
     - +81.7
     - +20.9 (ideal clocks)
     -
   * - clock tree
     - +19.0
     - +8.6
     -
   * - route and final, extracted
     - +69.9
     - +9.7
     - no overflow, no router marker, clock pin slew 49.3 ps at SS

The top holds 27,764 cells with taps (5,426 registers, 13,121 buffers of which
about 6,000 are hold buffers on the operand inputs, 485 clock buffers), at
82.5% of the core with the partitions counted.

Flat timing
-----------

``make flat-timing`` reads both levels' final netlists and parasitics with
the partition's crossing bounds under each instance. At ``58c278b`` it read
-631.7 ps at SS on scan data ports, which the functional constraints timed at
40% of the 1 GHz period across the die; they are now bounded at one shift
period in that mode, where scan enable is held at 0. At ``aa2733a``::

  flat timing: passed, setup slack 31.6 ps at SS
  flat timing: passed, hold slack 9.7 ps at FF

The boundary paths (operands from S2 into S3, drain requests, drain data and
status) hold at FF with about 40 ps to spare.

The top's first sign-off run
----------------------------

The run at ``58c278b`` was stopped in DRC after 24 minutes; every other check
but mutants had reported. These failed, and each has a fix in ``aa2733a``:

- ``gatesim``, 0 of 24: partition RTL assertions fired in the first cycles,
  because at the top the partitions' reset comes from netlist registers that
  start at random values. The assertions now check only after eight cycles in
  reset.
- ``equiv`` and ``rtl``: ``u_part0/scan_in[4]`` was driven by the top's last
  ring flop instead of ``scan_in[36]``. The ring chain now runs through the
  partitions first and the top's ring flops last.
- ``crossings``: 32 scan inputs, asynchronous in the functional mode since
  their maximum delay, had no entry; they are listed as static there.
- ``electrical``: eight ports met logic with no buffer; every port is now
  buffered.
- ``grid`` and ``ir``: the top had no supply sources; it is now fed at the
  chip's micro-bumps on its M9 straps (generated list).

Passed in that run: lock, size, structure, design, placement, parasitics,
slack (36 items), corners, power, routing, macros, coverage, bench, lvs,
constrained, exceptions, clocks and sdc.
