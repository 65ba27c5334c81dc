R23: release 1.4 at 93090d7
===========================

We ran ``make signoff THREADS=8 SIGNOFF="signoff run -j 14 --release"`` in a fresh clone of
the release commit ``93090d7``, beside the lock and with an empty build folder (80 min,
exit status 0, with CI running beside it for its first 24 minutes). It built both grades
from ``rtl/`` to GDS and signed each off with the release bars:

::

  SIGNOFF PASS mxe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mxe_part_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mxe_top_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpts are ``reports/r23_*_release.txt``. The ``lock`` check passed at every
configuration, so ``tb/`` equals the lock, and ``tb/pending`` is empty. The record check
passed 15 of 15 items at each partition and 18 of 18 at each top, against R20's figures for
three configurations and R22's for the 1.2 GHz top. The checks that were not applicable,
with the command's reasons:

- ``frozen``: the configuration freezes nothing.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no rebuilt view is listed.
- ``levels`` (partitions only): the partition holds no hardened block.
- ``faults``: no project fault is listed.

The final DEFs are byte for byte those of the runs that recorded them: the 1.0 GHz
partition's, top's and the 1.2 GHz partition's those of R21 (SHA-256
``1368dcb671179e57…``, ``0d9669e381245814…`` and ``63762507bd11c0af…``), and the 1.2 GHz
top's that of R22 (``874b291181a91748…``).

The project's scripts passed for both grades: the hand-off with 12 resolved files each,
every one timing as its mode's own files, and its self-test; the pin and spare checks, with
every pin and every spare of both levels at its listed place in both grades; flat timing at
SS, TT and FF with its self-test; 17 of 17 bad inputs caught; the scan shift of 5 and 37
chains; the four-state reset runs on RTL and netlists; the access-schedule self-test; and
all 16 runs of both benches at 1.0 and 0.833 ns. Both ``COMMIT`` files read ``93090d7``.

Both grades side by side
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure (R23)
     - ``mxe_part``
     - ``mxe_top``
     - ``mxe_part_1g2``
     - ``mxe_top_1g2``
   * - Setup slack at SS (sign-off)
     - +41.5 ps
     - +34.3 ps
     - +22.9 ps
     - +16.8 ps
   * - Hold slack at FF (sign-off)
     - +7.1 ps
     - +6.8 ps
     - +8.1 ps
     - +6.8 ps
   * - Flat timing, every path: setup at SS, hold at FF
     -
     - +29.0, +8.1 ps
     -
     - +13.2, +8.1 ps
   * - Hold buffers (final DEF)
     - 2,585
     - 2,902
     - 3,525
     - 3,712
   * - Power at TT on the workload
     - 33.8 mW
     - 284.4 mW
     - 41.1 mW
     - 347.2 mW
   * - Static IR drop, VDD and VSS, against the share
     - 0.30%, 0.30% of 0.75%
     - 1.44%, 1.18% of 2.25%
     - 0.36%, 0.37% of 0.75%
     - 1.75%, 1.43% of 2.25%
   * - Placed cells (fill and taps left out)
     - 27,160
     - 22,288
     - 30,796
     - 24,682
   * - RVT, LVT, SLVT
     - 23,809, 3,351, 0
     - 20,638, 1,650, 0
     - 17,666, 13,130, 0
     - 15,153, 9,529, 0
   * - SLVT share, level (block)
     - 0%
     - 0% (0%)
     - 0%
     - 0% (0%)

Nothing failed, and no check was skipped. The bench at 0.833 ns and the 1.2 GHz grade's
sign-off both ran on the frozen ``tb/``.
