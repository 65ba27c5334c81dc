R4: the partition signs off
===========================

After R2 the partition's layout was rebuilt at ``aa2733a`` with the same
netlist (the RTL change of ``208acdf`` only adds flags that the assertions
read, and synthesis removes them), and the sign-off command was run whole at
``00f7a71`` with ``--record`` (``signoff run signoff/mxe_part.toml -j 12``,
6 min 57 s). The verdict lines are in ``reports/r4_mxe_part_signoff.txt``::

  SIGNOFF PASS mxe_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Between R2 and this run:

- ``gatesim`` had failed on the final netlist in the ``tile`` run. The bench
  was being edited during R2, and the final netlist's bench was compiled from
  a revision that read the error counter before the event had crossed to the
  ring (traced in waveforms: the counter increments one ring cycle after the
  read sampled it, on both netlists alike). With the finished bench all 24
  gate-level runs pass.
- A static crossing entry for the scan inputs, which the top needs, matched
  nothing at the partition, where they stay timed as synchronous, and was
  removed from the partition's configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R4
   * - Setup slack at SS
     - +41.6 ps
     - +41.6 ps
   * - Hold slack at FF
     - +10.0 ps
     - +10.0 ps
   * - Power, static IR drop
     - 57.4 mW, 0.74%
     - 57.4 mW, 0.74%
   * - Mutants caught (all, control)
     - 100%, 85%
     - 100%, 85%
   * - Gate-level runs
     - 23 of 24
     - 24 of 24
