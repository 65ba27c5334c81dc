R31: release 1.5.1 at c030559
=============================

We ran ``make signoff THREADS=8 SIGNOFF="signoff run -j 14 --release"`` in a fresh clone of
the release commit ``c030559``, beside the lock and with an empty build folder. It built
both grades from ``rtl/`` to GDS and signed each off with the release bars:

::

  SIGNOFF PASS mxe_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mxe_part_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mxe_top_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The excerpts are ``reports/r31_*_release.txt``. The ``lock`` check passed at every
configuration, so ``tb/`` equals the lock apart from ``tb/pending``, whose three rows are
the project's own. The record check passed 15 of 15 items at each partition and 18 of 18
at each top, against R30's figures. The checks that were not applicable, with the
command's reasons: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has
no antenna rules), ``rebuilt`` (no rebuilt view is listed), ``levels`` at the partitions (no
hardened block inside) and ``faults`` (no project fault is listed).

The final DEFs are byte for byte R30's: ``dbf815f289fb8bf8…`` (1.0 GHz partition, also
R26's), ``9b74d0add2efe306…`` (1.0 GHz top), ``e5215a7c0d101e5d…`` (1.2 GHz partition,
also R26's) and ``ddb89df6e2c4d9a6…`` (1.2 GHz top). Both hand-offs' ``COMMIT`` files read
``c030559``.

Each grade's hand-off and its self-test, flat timing at SS, TT and FF (+40.4 ps of setup at
SS and +2.2 ps of hold at FF at 1.0 GHz, +16.6 and +2.3 ps at 1.2 GHz) with its self-test,
the pin and spare checks, 23 of 23 bad inputs, the scan shift of 5 and 37 chains, the
four-state reset runs and all 16 runs of both benches at 1.0 and 0.833 ns passed. The run
ended with exit status 0 after 81 minutes (13:00 to 14:21). ``.ci/run`` ran beside its
first nine minutes, in a fresh clone of ``c030559`` with an empty HOME, and passed in
542 s.
