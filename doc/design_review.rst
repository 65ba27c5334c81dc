=============
Design review
=============

The implementation plan was checked against the requirements before design work, by
working concrete cases through it: area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault found is kept below with its failing case, the fix made to the plan
and the test or run that covers it. R12 to R14 came from a second reading of the plan, and
all three held for it. R15 to R17 came from reading the top's sign-off reports (run R5) and
changed the design after the RTL freeze. R18 to R20 came from reading release 1.0's
hand-off as chip integration reads it, and changed the views and the top's layout, not
the RTL. E1 to E5 came from the review of the plan for release 1.2 (spare cells and a
metal-only change); from release 1.3 that change is in ``rtl/`` and ``tb/``, and E2 and
E3 describe release 1.2's metal-only path, which stays buildable from release 1.2's
commit. F1 to F5 came from the review of the plan for the 1.2 GHz grade (release 1.4).
Release 1.3 made the benches hold at that grade's period (F4), and release 1.4 builds the
grade and covers the other rows. Release 1.4 changed no RTL, so it brought no new row. G1
to G5 came from the review of the plan for release 1.5 (hold and clock recovery), G5 from
reading that plan against the released 1.2 GHz top's worst paths. Release 1.5 changed no
RTL either. The bench runs are named as in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The check-latency limit runs from a row read issue to its row syndrome, both inside a
       partition. No port shows either event, so the testbench could only type the figure
       in.
     - high
     - The latency is defined at the ports on a lone tile block. The first result beat
       follows the last operand beat by 147 fixed cycles plus the check latency, and the
       testbench prints the interval less 147.
     - ``latency`` run, ``errors_single`` for errors in several rows
   * - R2
     - The ring sets four K-blocks and the core copies them. A core reset alone returns the
       core's copy to one block while the ring still reads four and nothing resends it. A
       four-block tile block is then checked and drained as four one-block tiles whose
       checksums all agree, so C is wrong and nothing is reported. A ring reset alone is
       the mirror case.
     - high
     - CTRL and STATUS cross continuously, and a destination takes no request that is high
       across its own reset, so each side holds the other's latest values again after
       either reset. The core holds ``op_ready`` low after its reset until a
       copy applies. ARM clears itself once copied.
     - ``reset_core``, ``reset_ring``, each followed by a multi-block tile block checked
       against the model and an access in the first cycle after the reset. CTRL written
       during a core reset, alone (``reset_core``) and at power-up (``reset_both_min``), and
       STATUS read across a ring reset (``reset_ring``)
   * - R3
     - Partition views written with a driving cell on the clock port add about 25 ps to
       every arc, and the top balances its tree to that latency. Flat, the S2 to S3 operand
       paths and the drain outputs miss hold by 21 to 23 ps at FF while both levels pass
       alone.
     - high
     - Views from the routed partition, one corner per session, from an SDC without
       ``set_driving_cell``. The partition keeps 6 ps of hold margin on its port paths at
       FF. Flat timing at SS and FF before every top sign-off.
     - the flat timing script
   * - R4
     - M6 and M8 both run east to west, so the top's supply reaches a partition only
       through M7, which the plan gave to signals. The partition's IR run fed its M6 pins
       along their whole length and the top saw only the pins, so the drop along 115 µm of
       M6 (about 23 mV, 3.3% of 0.7 V) counted at neither level.
     - high
     - M7 feed lines on unreserved tracks under M8 straps, at most 15 µm apart, counted in
       the M7 budget. The partition's IR run is fed at those points.
     - the IR runs of both levels, the floorplan check (no shape on a reserved M7 track)
   * - R5
     - One injection register corrupts one write of one tile, so every reachable pattern
       is corrected or checksum only. Class 3, its counter and its ``res_status`` value
       cannot be reached.
     - medium
     - Two injection entries under one arm, both applied to the same tile block.
     - ``errors_double`` (two entries in one row, in one column), ``errors_single`` (one
       entry in data, the checksum lane and the checksum row)
   * - R6
     - With compute given priority on the 256x32 that both buffers use, the next tile's
       checksum-lane accesses take read slots from the checker, and 128 rows take 133 to
       138 cycles where the requirements ask for one row per cycle.
     - medium
     - During a check compute is in a first K-block, which only writes. Its checksum-lane
       writes wait in a six-entry queue, and checker reads have priority.
     - ``workload``, with the assertions of a row read in each of 128 consecutive cycles and
       of no compute read during a check
   * - R7
     - A register with a reset value behind a gate whose enable stays 0 sees no clock in
       reset, and after a scan load a gated control register stays unknown. With
       synchronous resets the ports also kept accepting beats for three or four cycles
       after the pin fell.
     - medium
     - A gated register with a reset value has the reset in its gate's enable. The
       specification gives the edges from each pin to the internal reset, closes the ports
       at that edge and derives the minimum reset lengths.
     - ``reset_core``, ``reset_ring``, ``reset_both_min``, the four-state reset
       simulation after a scan load
   * - R8
     - With a toggle carrying error events, a core reset alone clears the toggle and the
       ring counts a false event. A ring reset alone counts one at release, and a reset
       inside the sampling window logs a mixed location.
     - medium
     - Four-phase request and acknowledge, counted on the synchronized request's rising
       edge. The location data hold still while the request is high and have no reset.
       The fate of a pending event at each reset is specified.
     - ``reset_crossing``
   * - R9
     - A new K-block count crosses with 10 to 30 ns of uncertainty. Landing near the end of
       tile block n, it makes the engine take n+1 as two K-blocks while the source sent
       one, and the two tile blocks summed together still pass their checksums.
     - medium
     - The count is applied only while the engine is idle and disabled, the enable only at
       a tile boundary.
     - ``count_while_streaming``
   * - R10
     - A drain FIFO of L entries with credit-gated requests carries one beat per L+1 cycles
       in each slot, so at L = 5 a tile drains in about 2,458 cycles instead of 2,048.
       Without credits a dip of ``res_ready`` overflows it.
     - low
     - Credits, and eight entries, which cover the loop from request to transfer.
     - ``workload`` (2,048 beats in 2,048 cycles), ``stalls`` (random ``res_ready``)
   * - R11
     - A core sized at 52% from the netlist before the scan swap reads at least 53.1% once
       about 2,300 flops become scan flops.
     - low
     - The core is sized from the area with the scan flops swapped in, and the top's
       outline follows the partition's.
     - the floorplan check on the placed partition
   * - R12
     - The engine is stopped by ENABLE = 0 and still draining. Software writes a count of
       two and then ENABLE = 1. The enable applies at once, the count waits for idle, and
       the source's 8,320-beat tile block is closed after 4,160 beats as two one-block
       tiles whose checksums agree.
     - high
     - The count is applied only while the enable is off and the engine idle, and an
       enable of 1 applies only once the shadow's count equals the applied count.
     - ``count_while_streaming``, writing the count and then the enable while the engine
       drains and checking that the next tile block uses the new count
   * - R13
     - Row 5 has +4 in lane 0, +8 in lane 1 and -8 in lane 2. Then s_r = 4 and only lane 0
       matches it, so the plan's rule reports the tile corrected while lanes 1 and 2 stay
       wrong.
     - high
     - Correct only when s_c[j] = s_r and every other column syndrome, the checksum column
       included, is zero.
     - ``errors_double``, with one data error and one checksum-row error in another
       column, expecting class 3
   * - R14
     - A ring reset that ends in the middle of a frame leaves its remaining bytes on the
       ring, and a node decodes them as a new frame, a false register access.
     - medium
     - Each node's previous-valid register has no reset and keeps sampling. A node accepts
       a frame only on a rising edge of its input valid and forwards only bytes of frames
       it accepted.
     - ``ring_config``, pulsing ``ring_rst_n`` during a frame and checking that no register
       changes and the next frame is taken
   * - R15
     - The SRAM model charges 1.345 pJ at every clock edge whatever its chip enable, and
       every macro's clock runs each cycle. A bank is accessed once or twice in a 32-beat
       pass, so about 2.8 mW of each macro's power is clock edges at idle macros: 200 mW of
       the top's 474 mW, and the top's IR drop misses its share.
     - high
     - Each SRAM's clock passes a clock gate enabled by the registered request, with scan
       enable on its test input. The partition falls from 57.4 to 34.0 mW.
     - run R7 (sign-off power and IR at both levels), both benches, scan shift and
       four-state simulations, equivalence
   * - R16
     - The top's solver draws each partition's current on its M6 straps at the middle of
       the partition, 13.4 µm from the nearest feed lines on either side. Along a 0.288 µm
       M6 strap in parallel with an M8 strap as narrow, that run gives most of the top's
       drop (2.4% at 286 mW).
     - high
     - Feed lines every 6.72 µm (twice as many, 3% of the free M7 tracks over a partition)
       and M8 straps 0.48 µm wide, grown away from the other rail's strap.
     - run R7, the top's IR check (1.81% against 2.25%)
   * - R17
     - The global-route estimate puts the gated clock branches of the top's registers
       about 100 ps late at FF, so hold repair there pads paths that are met once
       extracted. 3,426 delay cells went onto drain paths with 150 to 390 ps of spare
       hold at sign-off.
     - medium
     - The top repairs hold before routing only at the clock tree, on placement
       estimates, and after detailed routing on extracted wires.
     - run R7, delay cells counted by endpoint and the top's slack check
   * - R18
     - The mode constraints place each port delay with the sign-off installation's helper,
       which a chip flow does not have, and the router's SDC beside them leaves scan enable
       free, so neither is what was signed off in a mode.
     - medium
     - The hand-off carries each mode's constraints resolved on the final layout for each
       corner, with every figure and reference register as a literal, and each file is
       compared with the mode's own files in a new session.
     - ``make handoff`` (comparison of worst, total and per-port slack) and ``make
       handoff-selftest``
   * - R19
     - In a flat session of both levels the mean clock arrival counts the partitions'
       registers too, so the top's port delays move and its port paths read -0.4 ps of
       setup at SS and -11.6 ps of hold at FF, while flat timing judged registers only.
     - medium
     - Flat timing reads the top's resolved ``func`` constraints for each corner and judges
       every path, ports included, at SS, TT and FF.
     - ``make flat-timing`` and its self-test
   * - R20
     - Scan enable is held constant in both signed-off modes, so its change between shift
       and capture is timed only in the flow, and no view has an arc for it. The chip has
       to time its scan enable tree into every block.
     - medium
     - The ``shift`` mode leaves scan enable free, timed at the shift period, and the views
       of both levels are written with it free, so they carry its setup and hold arcs. The
       top is rebuilt from the stage that reads the partition's views.
     - the sign-off command's slack check in ``shift`` at both levels, ``make check-views``
       requiring an arc on every port
   * - E1
     - The benches still expect the old LAST. The partition bench's error run has a class 3
       round followed by a class 1 round and compares LAST with a model that loads it on
       every event, so the changed RTL fails it, and the top bench makes the same
       comparison. The interface still calls LAST the last counted event.
     - high
     - The specification, the interface, the reference model and both benches change with
       the RTL. Directed runs cover class 3 then classes 1 and 2, class 3 after class 3, a
       clear then class 1, an event at the edge of a clearing write and of a LAST read, and
       an event across a ring reset, and each fails on the base RTL first.
     - the partition's ``last_log`` run and the top's ``errors_double`` run; in release
       1.2 the ECO configurations' fault that built the ECO sources without the node's
       patch, and in release 1.3 both runs on a copy of the RTL with 1.1's rule, at 1.0 and
       0.833 ns (run R15)
   * - E2
     - In the base netlist LAST's next state is 29 AO32 cells that share one hold term, the
       AND of the inverted event valid and the ring reset, and the true event valid reaches
       only the two class bits. An AND with the event valid put on the hold term loads
       LAST on every idle cycle, and put on the event valid's loads it changes two bits.
     - medium
     - The edit is derived by function from the rebuilt base netlist, and checked by
       function on every register, then proved equal to the changed RTL before routing.
     - the function check of ``flow/mxe_part/eco_edit.py``, ``make equiv-part-eco`` before
       routing, and the sign-off command's ``equiv`` and ``rtl`` checks on the ECO
   * - E3
     - The node's RTL is an input of both levels' synthesis, so editing it resynthesizes
       both bases and the base no longer matches its record. Writing the ECO's views over
       the partition's own reruns the whole top, not rerunning the top leaves its GDS on the
       base partition, and a frozen start equal to the final file is refused.
     - high
     - ``rtl/`` keeps the base RTL, and the change is a patch in ``eco/`` that the build
       applies to a copy. The partition and top ECO stages have build folders of their own,
       the top's database is kept and its GDS merged again, its own configuration names the
       changed RTL and the ECO partition's views, and the partition's frozen check starts
       from a copy of the base.
     - ``make signoff`` from a clean checkout, which stops unless the rebuilt base has the
       recorded hashes, the sign-off command's ``frozen`` check at the partition, and at the
       top ``make eco-top-check`` (the command refuses a frozen start equal to the final
       layout, which the unchanged top's is)
   * - E4
     - The project's placement gate turns every ``check_setup`` warning into a fault. The
       spare flops, whose clock pins are tied, give unclocked register pins, so ``make ci``
       fails while the sign-off command skips constant clock pins.
     - medium
     - The gate names the spare flops explicitly, and a self-test case shows that any
       other unclocked register still fails it.
     - ``make gate-part-selftest``
   * - E5
     - Once an uncorrectable tile is logged, a later corrected tile in that partition never
       shows in LAST. The only release is the ring reset pin, which clears all eight
       partitions' logs and returns CTRL to its defaults.
     - medium
     - An owned ring write to LAST clears it (read, write-to-clear). The ECO carries the
       address decode and the clear on the spares beside the ring node.
     - the clear cases of the partition's ``last_log`` run and the top's ``errors_double``
       run
   * - F1
     - The plan let the 1.2 GHz grade take the spare operand stage. The bench measures the
       check latency as the interval from the last operand beat to the first result beat
       less the specification's stage counts, so a new operand stage, a register on
       ``sts_valid`` or an extra write-back or check stage reads as a latency of 5 against
       at most 4.
     - high
     - The grade adds no cycle anywhere; paths are made faster within their present stages.
     - both benches on both grades' RTL and netlists (``bench`` and ``gatesim`` in the
       sign-off of all four levels), with ``bench_check_latency_cycles`` at 4 and
       ``bench_tile_cycles`` at 4,160 in the goals of both tops, and
       ``check_operand_latency.py`` on both grades' final netlists (R18, R20, R23)
   * - F2
     - Scaled by 1.2, release 1.2's drops give 0.36% in the partition and 2.17% at the top;
       the top's remaining 0.08% of its share is about 11 mW, less than LVT throughout and
       SLVT at its bound add.
     - high
     - Before any 1.2 GHz placement, both levels' IR drop is run on the floorplan with the
       grade's power, and the shared grid is strengthened until each level meets its share
       with margin; both grades use that grid.
     - the floorplan estimate (``make drop-estimate``, R19), which put the top at 2.16% on
       the old grid and 1.72% with a second M8 strap of each net, and ``ir`` in the
       sign-off of all four levels (R18 read 2.19% at the top on the old grid; R20 and R23
       on the new grid)
   * - F3
     - Levels renamed ``mxe_part_1g2`` and ``mxe_top_1g2`` as modules would need a second
       top source or a rename in synthesis; the benches could not elaborate the netlists,
       equivalence would compare unlike names and the chip could not swap grades by views.
     - medium
     - Modules, cells, LEF and GDS keep ``mxe_part`` and ``mxe_top`` in both grades;
       ``_1g2`` names only configurations, design files and build folders, and each top
       reads its own grade's partition views and report by path. In release 1.3 the top's
       configuration already names its partition's sign-off report by path.
     - ``bench``, ``gatesim``, ``equiv`` and ``levels`` in the sign-off of both 1.2 GHz levels
       (R20, R23)
   * - F4
     - With no period given, the benches clock the core at 1 ns, so a 1.2 GHz build's
       crossing and reset runs would see ten core cycles per ring cycle instead of twelve.
       Release 1.2's benches on the folded RTL failed the same-edge LAST runs at 0.833 ns
       ("tile beats ended 348 ring edges after the start, expected 347").
     - medium
     - The same-edge runs place their events from the two clocks' edge times, and every run
       of both benches passes at 1.0 and 0.833 ns on the RTL before the benches are frozen;
       the 1.2 GHz grade's design files pass 0.833.
     - run R15, and ``make bench-period`` at 1.0 and 0.833 ns in ``make signoff``; the
       1.2 GHz grade's design files give every bench run ``+period_ns=0.833`` in its
       sign-off and in CI (R18, R20, R23)
   * - F5
     - The plan froze every file of ``tb/`` and also listed misses in ``tb/pending``.
     - low
     - The sign-off command keeps one list of open items; with a locked ``tb/`` it is
       ``tb/pending``, which replaces ``signoff/pending`` and is the one file of ``tb/``
       that may change.
     - the sign-off command's ``lock`` check in CI and in the sign-off of all four levels
       (R20, R23)
   * - G1
     - At FF, with ``op_data`` at 0 ps at the mean, S1 must be clocked about 23 ps before the
       mean to take the pins' hold without a cell, but a register step can take up only
       about 19 ps (clock-to-Q less library hold, uncertainty and OCV). A 30 ps step fails
       S2's hold by about 11 ps, and the north-row partitions' registers sit up to 10 ps
       after the top's mean, so the chain is 6 to 9 ps short.
     - high
     - The chain is budgeted once per corner and grade from the pins to the partitions'
       first registers, with one delay stage per bit left where it costs least. S1 is
       brought one buffer ahead of the mean below its gates; S2 stays. The sign-off bounds
       every port register within 5% of the period of the mean at every corner, which
       leaves S1 short of the 23 ps, so at least one delay cell per ``op_data`` bit stays at S1.
       Routed, the 1.0 GHz top's columns 0 and 1 were not ahead of the mean at all, since
       the tree builder had balanced their gates on placement estimates; each column's
       gate is now aimed on global routes at the earliest column, held by its own S2
       column, and the top's own paths get their hold cells on routed wires (R29).
     - the hold-buffer cause tables of both levels and grades before and after, and flat
       timing at FF in both grades (R25, R29, R30)
   * - G2
     - A partition minimum input delay of "the driving register's clock-to-output less a
       margin", about 30 ps at the partition's mean, passes inside the partition but fails
       flat by about 2 ps, since a north-row bit changes only about 20 ps after the latest
       partition's mean, less about 9 ps of top-side OCV that the partition cannot see;
       the top's repair would then add about 720 cells that no target counts. Core scan
       inputs come from top ports and ring inputs from the preceding partition.
     - high
     - Each grade's figure is derived per port group from release 1.4's flat terms at FF
       (the earliest change at the partition pins after the partition's mean, less the
       top's OCV): 17 ps for ``opr_*`` and 26 ps for the drain requests at 1.0 GHz, 12 and
       13 ps at 1.2 GHz. The reset, scan and ring inputs keep 0 ps.
     - flat timing at FF across the hierarchy in both grades, the top's
       ``partition_input`` hold buffers in the cause tables, and the sign-off command's
       ``sdc`` check against each grade's stated budgets (R25)
   * - G3
     - The top's port budgets count from its mean register arrival, and S1 and S2 are
       about half of its registers; moving them 23 and 8 ps earlier at FF moves the mean 7
       to 10 ps earlier, so a schedule sized against release 1.4's mean misses hold on
       1,030 bits by 7 to 10 ps and the result outputs and ``op_ready`` lose about 15 ps of
       setup.
     - medium
     - The schedule is sized against the mean that results; every port group's setup and
       hold is read again in both grades, and the integration notes give the moved mean.
       The locked limits keep ``against = "mean"``. Only S1 moved in the end.
     - the sign-off command's ``constrained``, ``clocks`` and ``slack`` checks at both
       tops, the hand-off constraints' comparison, and the clock tree reports (R25)
   * - G4
     - The plan's floor for the 1.2 GHz top, release 1.4's +16.8 ps less 5, lay inside the
       spread between builds of one netlist (+8.7 ps in one build, +16.8 ps in the next).
     - medium
     - Each floor is the lower of release 1.4's builds of that level less 5 ps, and any
       level that loses more than 5 ps against release 1.4's release run has its worst
       paths before and after in the run record.
     - the run record of the release 1.5 sign-off (R25)
   * - G5
     - S1's four column gates take their enable from ``op_valid`` with its 450 ps outside,
       and in the released 1.2 GHz top that path is the worst at SS (+14.3 ps in the flow,
       the gate's clock 178 ps before the reference register). An S1 advance taken above
       the gates fails it by the advance.
     - high
     - The advance is taken below the gates: each gate, one size up, drives its leaf
       buffers without the root buffer below it, and its own clock stays. Moving the gates
       up the tree was tried and failed this path by 15.1 ps at 1.2 GHz. Moving them down
       to their leaves, a copy at each leaf, gained up to 33 ps at the tree stage but moved
       S1 later by as much, or, with S1 kept, lost the gain to the enable's 42 pins, and
       was not kept (R28): the path's margin is the architecture's. The gate alignment
       of R29 moves a gate only where it misses its aim by over 10 ps, and no 1.2 GHz gate
       does; at a 5 ps tolerance it fed column 2 and the flow's setup fell to +5.4 ps.
       The tree builder chose the gates' flavour, and left two RVT in one 1.2 GHz layout,
       whose enable setup is about 20 ps longer; in the 1.2 GHz grade the tree stage makes
       all four LVT (R35, R38).
     - the 1.2 GHz top's sign-off ``slack`` check, flat timing's floor at SS, and the run
       records' worst paths before and after (R25, R28, R29, R35)
