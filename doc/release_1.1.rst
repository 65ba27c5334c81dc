==========================
Nonius-MXE release 1.1
==========================

Release 1.1 hands the same Nonius-MXE block to chip integration as release 1.0, with its
hand-off made usable by a chip flow as it stands. The RTL is unchanged. The views changed
where scan enable is now timed, and the top was rebuilt on the partition's new views. The
partition's layout is the same as in release 1.0.

What changed
============

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Change
     - Why
     - Review row
   * - Mode constraints resolved for each corner
     - The mode files of 1.0 placed each port delay with a helper of the sign-off
       installation, which a chip flow does not have. The hand-off now carries one file for
       each level, mode and corner, with every figure and reference register as a literal,
       written on the final layout and compared with the mode's own files in a new session.
       The router's SDC is no longer handed off, and the hand-off SPEF is the sign-off
       command's extraction, with which the files were written and compared.
     - R18
   * - Flat timing on every path
     - The flat run of 1.0 judged register paths only, because its own mean clock arrival
       moved the top's port delays. It now reads the top's resolved ``func`` files and
       judges every path, ports included, for setup and hold at SS, TT and FF.
     - R19
   * - Scan enable timed in ``shift``
     - In 1.0 both modes held scan enable constant, so its change between shift and capture
       was timed only in the flow and no view had an arc for it. The ``shift`` mode now
       leaves it free, the views of both levels carry its setup and hold arcs, and the top
       was rebuilt from its floorplan on the partition's new views. The integration notes
       give its budget at the block's pin.
     - R20
   * - Access schedule in the benches
     - Three mutants survived 1.0's benches by breaking facts that the specification states
       and that the power and IR figures rest on. The specification now has an access
       schedule for each macro and phase of a tile block, and both benches check it and the
       checksum queue's bound. All three are now caught.
     -

Sign-off state
==============

Both levels are signed off. ``make signoff`` at ``774ce18`` gave SIGNOFF PASS at
``mxe_part`` (28 checks passed) and at ``mxe_top`` (29 checks passed), with the record
check not applicable as the run wrote the figures, and the project's scripts passed: the
hand-off and its self-test, flat timing on every path, the scan shift and four-state reset
simulations, the access-schedule self-test and the project's checks (run R10). The release
run at the release commit is recorded in ``runs/`` as R11.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (R10)
     - ``mxe_part``
     - ``mxe_top``
   * - Setup slack at SS, hold slack at FF
     - +42.4 ps, +8.7 ps
     - +33.0 ps, +7.5 ps
   * - Flat timing across both levels, every path
     -
     - +9.6 ps setup (SS), +8.1 ps hold (FF)
   * - Power at TT on the workload
     - 33.9 mW
     - 285.8 mW
   * - Static IR drop against the share
     - 0.31% of 0.75%
     - 1.81% (VDD) of 2.25%
   * - Tile turnaround, check latency
     -
     - 4,160 cycles, 4 cycles

The partition's figures are those of release 1.0. The top's setup slack fell from +43.9 ps
to +33.0 ps with its new placement, on a partition status output that crosses the south
row to the drain strip (run R10).

Known limitations
=================

- The kit gives the SRAMs an empty layout and a typical timing view only. The GDS holds
  empty cells of the SRAMs' names, which the chip fills at its own merge, and every SS
  and FF figure of a path through an SRAM, the power and the IR drops are estimates.
- The IR drops assume the chip's micro-bumps as 16.2 µm square pads, as in release 1.0.
- The kit has no LVS deck. LVS traces the GDS's metal and vias to the cells' pins, and the
  partitions are traced to their pins at the top, not inside.
- The hand-off constraints name reference registers that only the sign-off command's own
  extraction and its copies of the kit's sequential libraries pick (*Nonius-MXE
  integration*, section Hand-off views). A chip flow reads them as literals, so this
  matters only to a flow that recomputes the mean clock arrival.
- One mutant of the sign-off command's draw survives the benches: the writeback's
  ``done_first`` with its condition inverted, which holds the value of beat 30 of the same
  pass wherever it is used (run R10 gives the argument).

Rebuilding
==========

As for release 1.0. ``make handoff`` now also writes and compares the resolved
constraints, and needs both levels' sign-off runs, whose reference registers it checks.
``make signoff`` runs the sign-off command at both levels, then the hand-off and its
self-test, then the project's scripts, flat timing last.
