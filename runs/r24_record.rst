R24: the record of release 1.4 from one clean run
=================================================

We ran ``make signoff THREADS=8 SIGNOFF="signoff run -j 14 --record"`` in a fresh clone of
``9ee27a0`` beside the lock, with an empty build folder (82 min, exit status 0, alone on the
machine). ``9ee27a0`` differs from the release commit ``93090d7`` only in documents and in
the name of the 1.2 GHz top picture's make target. Every sign-off run passed and wrote its
figures:

::

  SIGNOFF PASS mxe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mxe_part_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mxe_top_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` came out unchanged, so one clean run records at all four
configurations exactly the figures that R23 held with the release bars (those of R20 and
R22). The hand-offs, with ``COMMIT`` reading ``9ee27a0``, and the project's scripts of both
grades passed. Nothing failed or was skipped.
