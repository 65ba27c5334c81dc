R7: closing the top's supply drop
=================================

The lock now shares the 3% per rail as 0.75% in the partition and 2.25% at the
top. R5 left the top at 4.10% (VDD) and 3.48% (VSS) at 474 mW. We took the
drop at its causes in order, judging each step by the top's IR check run alone
(``signoff run signoff/mxe_top.toml --only ir`` with its own ``--out``), and
then ran both levels whole.

Step 1: SRAM power at its cause
-------------------------------

The SRAM model charges its clock-pin energy on every edge whatever ``ce_in``,
and every macro's clock ran each cycle, while a bank is accessed once or twice
in a 32-beat pass. Each macro's clock now passes a clock gate enabled by the
registered request ``ce_q`` with scan enable on its test input (``mxe_bank``,
``mxe_csum_bank``, commit ``b4f89cb``). The partition's sign-off power report,
before (the R6 layout rebuilt at ``4997c46``, power check alone) and after
(this run)::

  before  power_mw 57.421  macro_power_mw 51.426  clock_power_mw 1.393
  after   power_mw 33.902  macro_power_mw 28.096  clock_power_mw 1.200

The macro figure holds the 26 mW that the limits add (3 mW a 128x64, 2 mW the
256x32). Per macro, from the instance table (Liberty power, mW):

.. list-table::
   :header-rows: 1

   * - Instance
     - Before: internal, total
     - After: internal, total
   * - ``u_bank0`` to ``u_bank3`` (buffer 0)
     - 2.691, 2.826 to 2.830
     - 0.136, 0.268 to 0.271
   * - ``u_bank4`` to ``u_bank7`` (buffer 1)
     - 2.690, 2.822 to 2.825
     - 0.056 to 0.057, 0.187 to 0.188
   * - ``u_csum`` (256x32)
     - 2.691, 2.821
     - 0.140, 0.269

Each macro keeps its 0.129 mW of leakage. The 64 clock gates of the partition
draw 0.052 mW. The partition's own drop fell from 0.74% to 0.40%.

The macro pins were timed on the final partition at SS and FF against the
gated clocks (own report, ``report_checks`` to each pin group)::

  SS  addr_in 64 pins  setup 574.1 ps  hold 99.1 ps    FF  addr_in  setup 761.7 ps  hold 18.2 ps
  SS  wd_in  544 pins  setup 583.5 ps  hold 96.1 ps    FF  wd_in    setup 768.5 ps  hold 17.1 ps
  SS  we_in    9 pins  setup 583.2 ps  hold 110.2 ps   FF  we_in    setup 767.4 ps  hold 21.1 ps
  SS  ce_in    9 pins  setup 589.3 ps  hold 98.5 ps    FF  ce_in    setup 771.4 ps  hold 17.1 ps
  SS  rd_out 544 pins  setup 478.9 ps  hold 149.7 ps   FF  rd_out   setup 592.3 ps  hold 170.7 ps

Both benches, coverage and mutants passed at the partition, the benches and
coverage at the top; the placed partition was proved equal to its RTL, and the
partition's scan shift and four-state reset simulations passed.

Step 2: the grid from the drop map
----------------------------------

``make drop-split-top`` solves each rail with each partition drawn at its
sign-off power, as the sign-off solver draws it, and with the resistance of
one part of the path taken out at a time. The parts overlap, since M6 and M8
run in parallel between joins, so the figures do not add. With the old grid
and the gated SRAM clocks (VDD, top cells left out)::

  whole grid                                   2.42%
  without the M9 straps from the bumps         2.24%
  without the V8 cuts from M9 to M8            2.30%
  without the M8 straps                        1.18%
  without the M8 straps and V7 cuts            0.78%
  without the M7 feed lines and V6 cuts        1.80%
  without the partitions' M6 pins              0.42%

The solver draws a partition's current on its M6 straps at the middle of the
partition, 13.4 µm from the feed lines on either side, so most of the drop lay
in the run along the 0.288 µm M6 straps and the equally narrow M8 straps above
them. We doubled the feed lines to one pair every 6.72 µm (38 over a
partition, 3% of its free M7 tracks; the reservation holds) and widened each
M8 strap to 0.48 µm, away from the other rail's strap, since the pair's
0.096 µm gap allows M8 widths under 0.5 µm only (commit ``76c3065``). The bump
map is unchanged. After the change the split reads 1.80% whole, 0.87% without
M8 and 0.21% without the partitions' M6 pins.

Step 3 was not needed, so no row of ``signoff/pending`` starts with 'tool:'.

.. list-table::
   :header-rows: 1

   * - Top, IR check
     - Power
     - VDD
     - VSS
   * - R5: free SRAM clocks, feed lines 13.44 µm, M8 0.288 µm
     - 474 mW
     - 4.10%
     - 3.48%
   * - step 1: SRAM clock gates, same grid (IR check alone)
     - 286 mW
     - 2.43%
     - 2.06%
   * - steps 1 and 2 (IR check alone)
     - 286 mW
     - 1.81%
     - 1.42%
   * - whole run below
     - 286 mW
     - 1.81%
     - 1.42%

Hold buffers at the top
-----------------------

R3 counted about 6,000 delay cells on the operand inputs. Counted by the
register that each delay cell feeds, the R6 layout held 6,423: 2,534 before
``u_input``, 2,486 before ``u_drain``, 405 before the partitions' ``opr_b``
pins and the rest scattered. The drain ones came from hold repair on the
global-route estimate, which put the gated clock branches of the top's
registers about 100 ps late at FF (a drain capture register at 394 ps against
288 ps once extracted), so repair padded paths that sign-off then read with
150 to 390 ps of spare hold. The top now repairs hold at the clock tree and
after detailed routing on extracted wires only. The final layout holds 2,988
(2,182 before ``u_input``, 505 before ``u_drain``), and the top's buffers fall
from 13,619 to 10,484.

The remaining delay cells are needed. An operand input's minimum delay counts
from the reference register's early clock arrival, and its capture register
is timed at its late arrival, with no common path between the two to credit.
At FF a reference register at 274.7 ps (early) against a capture register at
310.9 ps (late) gives 36 ps, plus 8 ps of uncertainty, about 10% of a clock
latency near 300 ps; at SS the same 10% of about 500 ps is about 50 ps. The
endpoints that still have delay cells keep 10 to 20 ps of hold at FF (median
17.6 ps before ``u_input`` and 19.8 ps before ``u_drain`` on the layout of
``76c3065``), against 8 ps of margin in the flow.

Surviving mutants
-----------------

Two survivors of R5 and R6 now fail a bench run: the stuck correction bit in
``u_part3``'s bank 2 (``errors_single``, ``errors_double``) and the ring port's
byte counter (``ring_config``, which sends a frame seven idle cycles behind an
owned write). Four remain, each equivalent under every stimulus that the
specification allows:

- ``mxe_writeback`` done_first with its condition inverted: every use of the
  done registers is gated by the pass end, where the mutant holds the value of
  beat 30 of the same pass, and passes always run beats 0 to 31 in order.
- ``mxe_csum_queue`` count bit 0 of the decrement stuck at 1, and count bit 2
  inverted: the queue never reads empty and keeps rewriting each slot to its
  own address with its newest value, which reaches the bank before any read.
  The partition bench's new core reset inside a tile block does not expose
  them either.
- The checksum bank's write enable stuck at 1 during a compute read: the SRAM
  model returns the old word during a write, and the word is written again
  with the correct sum at the end of that pass. A macro that returned the new
  word during a write would show it; the specification does not state it.

Whole runs
----------

The partition (``signoff run signoff/mxe_part.toml``) and then the top
(``signoff run signoff/mxe_top.toml``) ran on the layouts of ``0cb59fe``
(the grid of ``76c3065`` and the frozen outline)::

  SIGNOFF FAIL mxe_part (not signed off): 28 passed; failed: record
          fail power_mw: 33.902, recorded as 57.421 (within 1.15)
  SIGNOFF FAIL mxe_top (not signed off): 28 passed; failed: levels, record
          fail cell_area_um2: 3856.5, recorded as 4133.1 (within 82.7)
          fail power_mw: 285.68, recorded as 474.21 (within 9.48)
          fail setup_slack_ns: 0.04386, recorded as 0.013781 (within 0.02)

Every other check passed, the IR drop among them (partition 0.40%, top 1.81%
VDD and 1.42% VSS). The record figures stem from R6 and the top's ``levels``
check reads the partition's verdict, so both fail until the figures are
recorded again (R8). The top's setup slack is +43.9 ps at SS and its hold
+7.5 ps at FF; the partition's +42.4 ps and +8.7 ps. The top's ``rtl`` check
notes that 2 of its 18,132 compare points (``u_column0.south_f[10]``,
``u_column1.south_f[9]``) rest on 20,000 random cycles rather than a proof.
Flat timing on the same layouts passed at +25.5 ps (SS) and +8.1 ps (FF)
between registers, against +3.4 ps and +8.6 ps in R6.
