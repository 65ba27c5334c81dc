R15: both benches at 1.0 and 0.833 ns on the RTL of record
============================================================

Release 1.3 folds release 1.2's LAST rule into ``rtl/`` and ``tb/`` (commit ``e3b9466``).
On that RTL, with the benches as release 1.2 left them, every run passed at
``+period_ns=1.0``, and at ``+period_ns=0.833`` all but two:

::

  BENCH FAIL [cycle 11777] tile beats ended 348 ring edges after the start, expected 347   (partition last_log, 5 mismatches)
  BENCH FAIL [cycle 111741] tile beats ended 348 ring edges after the start, expected 347  (top errors_double, 3 mismatches)

Diagnosis
---------

The same-edge tiles of LAST started at a ring edge and took the event's ring edge as a
fixed count of ring edges from that start, found by counter reads in the first tiles.
That count is fixed only where the core period divides the ring period. At 0.833 ns the
clocks' phase drifts from tile to tile, and a tile's beats end 347 or 348 ring edges after
its start.

Fix
---

- Both benches build their clocks from whole picoseconds (a core half period of
  ``round(period_ns * 500)`` ps, so 0.833 ns runs at 0.834 ns as both simulators already
  did, and the ring clock's first edge at 2,370 ps), compute the time of every edge of
  both clocks, and fail a run whose edges are elsewhere.
- For each LAST tile the bench computes the core edge at which the event request rises
  (from the edge at which the partition samples the last beat), the first ring edge after
  it, which samples the request, and places the reads, clearing writes and ring reset that
  fixed number of ring edges later. The counter reads of the first tiles now measure that
  fixed number (3 in every run). The old check is replaced by "tile beats ended at core edge
  X, the ring plan expects Y".
- Each tile waits a computed number of core cycles so that its request lands at a chosen
  phase: mid-period for the search tiles, and within one core period of a ring edge for the
  tiles that must show a plan one core cycle off. With random phases, a bench copy whose plan
  was one cycle off passed.
- Running other periods found four more dependences, each mended: the partition bench
  released the core reset before the ring side had left reset (now 5 ring periods plus 8
  core periods, the specification's rule for both resets); a tile of the top's
  ``reset_crossing`` was queued before its injection was armed; the top's minimum core
  reset was counted from the nominal period instead of the generated one; and the watchdogs
  shrank with the period although ring traffic does not. The benches accept 0.5 to 2.0 ns
  and stop on any other period.

No run was dropped or shortened, and no check was removed or loosened.

Results
-------

``runs/reports/r15_bench_periods.txt`` holds one line a run. All on ``rtl/`` with seed 1
unless named, in Poppy; the same 36 runs also passed in a Verilator build made the way the
sign-off command builds its benches.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs
     - 1.0 ns
     - 0.833 ns
     - Figures at both
   * - partition ``tile``, ``errors``, ``ring``, ``last_log`` (and ``last_log`` seed 2)
     - 5 of 5 pass
     - 5 of 5 pass
     -
   * - top ``workload``, ``latency``, ``random_tiles``, ``stalls``, ``errors_single``,
       ``errors_double`` (and seed 2), ``ring_config``, ``count_while_streaming``,
       ``reset_core``, ``reset_ring``, ``reset_both_min``, ``reset_crossing``
     - 13 of 13 pass
     - 13 of 13 pass
     - check latency 4 cycles, tile 4,160 cycles, drain 2,048 cycles
   * - ``make -j3 bench-period`` (every run of both design files, seed 1)
     - 16 of 16 pass
     - 16 of 16 pass
     -

The access-schedule, queue-bound and latency measurements hold at both periods: the
figures above are the same at 1.0 and 0.833 ns, and ``make schedule-selftest`` passed,
its three broken RTL copies failing as before; the same three copies also failed at
0.833 ns. The 16 runs also passed at 0.5, 0.55, 0.6, 0.7, 0.75, 0.8, 0.9, 0.948, 1.1, 1.3,
1.5, 1.7 and 2.0 ns (208 of 208, Poppy only). ``make bench-period-part-tile
BENCH_PERIOD=0.4`` fails, the bench stopping with ``period_ns 0.400 is outside the 0.5 to
2.0 ns that the bench supports``.

Release 1.1's rule
------------------

A copy of ``rtl/`` with the partition node's patch of release 1.2 reversed (``git show
5225296:eco/mxe_part_node.patch | patch -R -p1`` in the copy) has 1.1's rule, in which every
event loads LAST and LAST is read-only. The directed runs fail on it at both periods:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Run
     - Mismatches
     - First failing line (1.0 ns; the same at 0.833 ns at another cycle)
   * - partition ``last_log``
     - 3
     - ``last_log a, b: class 1 event 1 LAST: register 03 reads 0001142a, expected 00003f05``
   * - partition ``errors``
     - 27
     - ``errors round 5 LAST: register 03 reads 00051007, expected 00043f1f``
   * - top ``errors_double``
     - 26
     - ``double errors, first half: part 0 LAST 0004170c expected 00023f66``

These runs stop at the first LAST comparison, before the same-edge cases. Four more copies
of the node, each breaking one same-edge case (the clear dropped from the class 3 hold, a
clear winning over an event at the same edge, a LAST read returning the value after an
event at the read's edge, and a request held across a ring reset taken), each fail at that
case in both benches at both periods. Eight bench copies with the ring plan moved by one
to five core cycles, in either direction, all fail.

Weaknesses
----------

- The partition bench has one ring node, so its same-edge tiles bound the event to the
  read's edge or up to six edges later, and to the clear's edge or one later. Their
  exactness rests on the ring plan, which the counter reads of the other tiles check at
  both ends of the ring period. The top's read and clear tiles bracket the edge exactly
  through a second partition.
- The ring-reset case checks only that nothing is counted after the reset; that the reset
  spans the event's edge follows from the plan.
- No run put a core edge at the very instant of the sampling ring edge (the closest was
  19 ps). The plan takes such a ring edge to sample the value from before, as both
  simulators order it; this is reasoned, not run.
- Partition ``last_log`` draws no timing from the seed, so seed 2 repeated seed 1.
- Not run here: the benches on netlists at 0.833 ns.
