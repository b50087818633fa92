Design review
=============

The plan was checked against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Every fault
that could be shown with a failing case is listed here with its fix and with
the test or run that covers it. Testbench runs are named by their ``+test``
argument (see the run list in ``design.json``).

Items R14 to R19 come from a second check of the plan, made after the RTL was
written. Each was run on the design as it stood. Only R16 failed there and
led to a change of the design; the others were already prevented and now have
a directed run. Items R20 to R24 come from a review of the signed-off frozen
design (the README, the run records, the constraints, the floorplan script,
the sign-off configuration and the layout picture) before the kit-update ECO.
Item R25 comes from a review of release 1.0 for its cell count, and R26 from
the kit-update measurement of release 1.1.

Items R27 to R30 come from a check of release 1.2 against the interface
specification, the design specification's clock crossings and a
standard-strict compiler.

Items W1 to W5 come from a check of the plan for the eight-window derivative
``seginus_dma_w8`` before its outline is frozen. D1 covers the derivative as
a whole, and D2 names the bench runs that changed when the bench began to
take the window count from the design file.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A pipelined lowest-confirmed pick over 1,024 slots still saw a slot as
       confirmed one cycle after picking it and returned its line twice, so
       one line could belong to two writes.
     - Serious
     - Reclaim walks each window in sequence order from its oldest slot, with
       one registered candidate per window and one arbiter per bank. The free
       map's pick excludes the line picked in the cycle before.
     - ``dense_reclaim`` (buffer near full, dense coalesced acknowledgments,
       every line checked against the reference model); the pipeline model,
       which fails when the free-map exclusion or the single release is
       removed
   * - R2
     - A write bound to bank 0 four edges ahead met the first replayed line
       in bank 0 at the same SRAM edge.
     - Serious
     - The reader's bank is registered one edge before the SRAM address edge,
       and the write binds its line at that edge from the other bank's
       prefetched line.
     - ``failover_load``
   * - R3
     - A primary acknowledgment in flight at the link-down confirmed a slot
       after the snapshot had taken it, its line was freed and reused, and
       the replay sent another write into the wrong range.
     - Serious
     - The epoch and path are compared again in the tracker's update cycle,
       and reclaim of a window on its alternate path never passes the
       reader.
     - ``ack_race``; the message and pipeline models
   * - R4
     - A window confirmed by bitmaps only kept its watermark at 0, and after
       40,000 writes a serial compare counted new sequences as covered, so
       the snapshot was empty.
     - Serious
     - The watermark is held inside the outstanding range, raised to the
       oldest sequence when the oldest passes it, and compared as an offset
       from the oldest.
     - ``watermark_wrap`` (more than 65,536 writes to one window, then a
       link-down)
   * - R5
     - New writes of a failed-over window left on the primary pass-through
       into the dead link and were never replayed.
     - Serious
     - Every write of a window on its alternate path leaves through the
       alternate reader, which runs past the snapshot in sequence order.
     - ``failover_load``, ``failover``
   * - R6
     - Writing the low and then the high word of an offset left a mixed
       offset in the core between the two writes.
     - Minor
     - A window's offsets cross to the core only on ``COMMIT``, as one set.
     - ``registers``
   * - R7
     - After a failover and a return request, the link fell again while the
       return waited, the return took effect with the link down, and no
       falling edge followed to fail over again.
     - Serious
     - Failover is level-sensitive, and a return takes effect only while the
       link is up and the window has drained.
     - ``return_relink``; the message model
   * - R8
     - Root clock gates opened only for writes and acknowledgments, so the
       synchronous reset never reached the slot flops.
     - Serious
     - Every gate's enable includes its domain's synchronized reset.
     - Four-state simulation ``make xprop`` on the RTL and the routed
       netlist (no control output unknown after reset); gate-level runs of
       the sign-off from random starts
   * - R9
     - After a core reset alone the core lost its offsets while software
       still read the old values, and a reset toggle looked like an event on
       the fabric side.
     - Serious
     - Reset state crosses as a level, receivers reload their toggle
       references, and after a core reset the committed configuration is
       delivered again before ``in_ready`` rises.
     - ``reset_core``, ``reset_fabric``, ``reset_both``
   * - R10
     - ``in_ready`` fell on the same edge that cleared the skid buffer, so an
       accepted beat was lost, and the acknowledgment streams had no ready.
     - Serious
     - ``in_ready``, ``pa_ready`` and ``aa_ready`` fall one edge before the
       core logic enters reset and rise only after it has left.
     - ``reset_core``
   * - R11
     - IR drop and power judged at the typical corner read 2.5% where the
       slow corner, at which the targets are stated, gives about 3.1%.
     - Serious
     - Power and IR drop are taken at SS, and the idle ratio is measured
       there too.
     - The sign-off run's power and IR checks at SS; ``make idle-power``
       at SS
   * - R12
     - The cell ceiling of 160,000 lets synthesis reach twice the planned
       size without failing the size check.
     - Serious as reported
     - Not changed: the ceiling stays at twice the estimate because synthesis
       settings alone move the count by half. ``WINDOWS`` is set at the first
       synthesis to come nearest 80,000 placed cells.
     - Cell counts of the first synthesis and of placement, in the run
       records
   * - R13
     - Seven four-input SLVT cells on one path lose about 49 ps when swapped
       for LVT, more than a flat 20 ps margin.
     - Minor
     - The kit-update ECO is a repair round (swap, then resize, buffer and
       restructure with incremental placement and routing), and the frozen
       floorplan leaves room for it.
     - The ECO's own sign-off run
   * - R14
     - A duplicate confirm of a full window's oldest write passed the range
       check, the write was released and its slot issued to the next write,
       and the duplicate's mask then confirmed that new write, which a
       failover would not replay.
     - Serious
     - Already prevented in the design: the full flag is registered, so a
       released slot is issued one edge later at the earliest, and a confirm
       moves only a slot issued before its update edge. The specification
       now gives the reason.
     - ``duplicate_confirm`` (duplicate swept over every edge offset, then a
       failover); the pipeline model, which fails with ``LOOKAHEAD_FULL``
       or ``CONFIRM_OVER_ISSUE``
   * - R15
     - A range check on one sequence per acknowledgment let a coalesced
       confirm that repeated released sequences confirm the later writes in
       their slots, or dropped a confirm whose first sequence was already
       released.
     - Serious
     - Already prevented in the design: each sequence that a bitmap bit
       names is checked on its own, only those inside the outstanding range
       are applied, and a confirm is dropped only when none is inside.
     - ``coalesced_confirm``
   * - R16
     - After a core reset alone, acknowledgments still in the crossbar
       matched the new writes, which again start at sequence 0 and epoch 0,
       and confirmed them before delivery.
     - Serious
     - A 4-bit reset generation, held in the fabric domain and advanced at
       each delivery to a core that has been in reset, is carried in every
       egress header and checked in every acknowledgment. After a reset of
       both domains the crossbar must drain old acknowledgments first.
     - ``generation``; the message model, which fails with
       ``NO_GENERATION``
   * - R17
     - Reclaim advanced a window's pointer when it offered a slot, so an
       offer that lost the bank arbitration was never made again, its line
       never came back and ingress stalled at that slot for ever.
     - Serious
     - Already prevented in the design: a window's oldest sequence advances
       only on a grant, and a losing window offers the same slot again.
     - ``bank_collision``
   * - R18
     - Two events of one kind in adjacent core cycles flipped the toggle
       twice within one fabric cycle, so the fabric saw no change and no
       interrupt was raised.
     - Serious
     - Already prevented in the design: each event kind has a pending bit,
       and its toggle flips only once the fabric's reference shows the last
       flip, so events in between are merged.
     - ``irq_merge``
   * - R19
     - A watermark that includes its own sequence covered the next write
       once the flushed writes were released, and one that excludes it could
       not flush the whole outstanding range.
     - Serious
     - Already settled in the specification: the watermark is the first
       unflushed sequence and a flush may name the next sequence.
     - ``flush_boundary``
   * - R20
     - Hold and port buffers were about 17,600 of the 96,747 routed cells,
       and each one is a cell that the kit update's capacitance can push
       back into violation.
     - Moderate
     - The SRAMs were clocked up to 190 ps after the registers that write
       them. Each SRAM group now has a buffer at its pins, the SRAM hold
       margin of the repair is 20 ps instead of 50, and hold repair uses
       RVT and LVT delay cells. The scan inputs stay padded (see the
       record). The routed design has 89,107 cells.
     - ``make hold-breakdown``; runs ``route-h2`` to ``route-h6``; ``whole-4``
   * - R21
     - The paths from ``ae_ready`` and ``pe_ready`` had 17.4 ps at sign-off
       against the 20 ps planned for the kit update, and no slack to borrow.
     - Serious
     - Measured first: with every banned cell swapped and the updated RC,
       they lost 29 and 12 ps. The next line of each egress is now selected
       by the store's state (an RTL change after freeze), and the repairs
       keep 15 ps more on the ready ports. The update now leaves them at
       +21.7 and +31.3 ps with no repair.
     - ``make eco-measure`` (``measure-g1``, ``measure-h6``); the whole
       bench, whose stalled-egress phases drive both output registers
   * - R22
     - Five mutants survived: a free-map line cleared on every pick, bank 1's
       chip enable held on while idle, a window gate's test enable held at 1,
       bit 22 of the held ECC_CORRECTED count, and the reset value of the
       generation's core-reset flag.
     - Moderate
     - Better tests, no change of the design: checks in the bench's SRAM
       model (the lowest line written first, no chip enable while idle), a
       run of 525,000 corrected lines, and a core reset swept over the
       cycles after a fabric reset. The window gate's test enable changes no
       register and is listed as a weakness.
     - ``dense_reclaim``, ``ecc_count``, ``generation``; mutants 29 of 30,
       20 of 20 in control
   * - R23
     - Sign-off gave 158.24 mW and the own check 31.476 mW of standard-cell
       power, and the hand-off quotes both.
     - Minor
     - The standard-cell parts differed by their window alone (0.7% over
       the same run). Sign-off now takes the bench's full-load window. Its
       SRAM figure adds the specification's SRAM power to the kit view's
       own, which the integration notes state.
     - ``scripts/power_breakdown.py``; *Power figures*
   * - R24
     - The README's picture showed routing in which neither the macros nor
       the bands could be told apart.
     - Minor
     - The picture now outlines and names each SRAM by bank and lane and
       shades the standard cells by unit, without wires.
     - ``make layout-picture``
   * - R25
     - Release 1.0 held 10,721 hold cells, 12% of its 89,087 placed cells.
       Traced on ``route-h6``, 5,695 of them padded ends that already met
       the flow's 10 ps margin, and the flow saw hold from the core's input
       ports about 8 ps better than sign-off does at FF alone.
     - Moderate
     - No change of the design. Every hold repair pads only the ends under
       its margin; the margin on the routed design is 10 ps (6 ps from the
       correlation of the flow's extraction with sign-off's parasitics,
       widened when one scan end of ``route-k3`` read 2.4 ps short), with
       wider margins at the SRAM inputs; the hold repairs time the input
       ports 8 ps earlier; the threshold swap and the final report time with
       sign-off's extractor. ``route-i2`` holds 4,475 hold cells and 82,779
       placed cells.
     - ``make hold-measure`` (``hold-h6``); runs ``route-i1`` to
       ``route-i3``, ``slack-i1``, ``slack-i2`` (*Hold recovery*)
   * - R26
     - Release 1.1 kept +15.3 ps from ``ae_ready`` and +18.2 ps from
       ``pe_ready`` under the kit update with no repair, against +21.7 and
       +31.3 ps on ``route-h6`` (``measure-i2``). Each ready input reached
       the write enables of its egress store besides the output register's
       load enable (747 and 180 path ends), so the repairs held those paths
       at their aim and no further; and the flow timed the ports from
       another register than sign-off does, up to 13 ps apart at SS.
     - Moderate
     - An RTL change after freeze: each egress store writes every arriving
       line into the free entry at its write pointer, and only the pointer
       moves with the ready input, so a line that goes straight to the
       output leaves a copy that nothing reads; the ports' function is
       unchanged. The flow and the ECO time the core clock's ports from the
       register that sign-off picks at SS. ``route-j3`` keeps +26.6 and
       +42.1 ps under the update.
     - The bench runs (the locked bench unchanged), the directed
       egress-store bench (``make egress-store``, which seven faulted copies
       of the stores fail) and the equivalence proof of each netlist against
       the RTL in the whole runs; ``make eco-measure``
       (``measure-i2``, ``measure-j3``); runs ``route-j1`` to ``route-j3``
       (*Ready-port margin*)
   * - R27
     - With ``hresetn`` held low for 8 ``hclk`` cycles, a read of ``ID`` or a
       write of ``OFFSET_LO[0]`` whose address phase came while the fabric
       logic was in reset (``hready`` high from another slave) was held by
       ``hreadyout`` and then completed with read data 0, or without its
       write. The target cleared its data phase in reset and formed read data
       only at the address phase.
     - Serious
     - The data phase stays pending through the wait states, and a held read
       takes its data from the held address at the edge where ``hreadyout``
       rises. The target drops a pending transfer only while the core is in
       reset as well, since only then can it clear the unknown data phase
       after power-up.
     - ``reset_transfer`` (a read and a write at every ``hclk`` edge of a
       fabric reset of minimum length and of the first cycles after it, at
       both window counts), which fails on release 1.2's RTL
   * - R28
     - The read of ``STATUS`` directly after a ``COMMIT`` write, or after a
       ``RETURN`` write for a window on its alternate path, showed
       ``CFG_BUSY`` 0, although the delivery was pending.
     - Moderate
     - ``STATUS`` includes a ``COMMIT`` write, and a ``RETURN`` write that
       requests a window, of the current data phase.
     - ``status_busy``, which fails on release 1.2's RTL
   * - R29
     - ``dma_egress_alternate`` used ``read_offset`` ahead of its
       declaration, which a standard-strict simulator or linter refuses.
       Synthesis only warned, and the simulator accepted it.
     - Minor
     - The declaration comes before its use. Every module compiles in a
       standard-strict compiler at three and eight windows.
     - ``make rtl-strict`` in CI, with the failing case of
       ``make rtl-strict-cases``
   * - R30
     - Both modes bounded each clock crossing to two core periods, twice the
       specification's one core period, so held data settled at capture only
       by the request path's own delay and the clock skew.
     - Moderate
     - Each direction is bounded to one core period of the mode, 888 ps in
       ``func`` and 10 ns in ``shift``. Each scan pin is timed against the
       clock of its own chain alone (the ``hclk`` chain takes scan port 15),
       because a pin timed against both clocks reached the other clock's
       registers with half a fabric period of input delay, more than the new
       bound.
     - The slack checks of the whole sign-off run of each level and the
       flow's final timing (runs named in *Register transfers through a
       fabric reset*)
   * - W1
     - Built flat at eight windows, the derivative may need more memory in
       sign-off than the machine has, and the split into two levels would then
       come after the outline is frozen.
     - Serious
     - The split is decided before the outline is frozen, from two
       measurements. Two levels are built if the synthesized count on the
       updated kit is more than about 110,000 cells, or if the peak memory of
       sign-off's ``slack``, ``ir`` and ``gatesim`` groups with four jobs on
       the first routed flat layout is more than 40 GB.
     - The run records of ``synth-w8a`` (105,514 cells) and ``mem-w8a`` to
       ``mem-w8c`` (peak 14.9 GB with all three groups passed in
       ``mem-w8c``), with the decision (*Eight-window derivative, first
       pass*)
   * - W2
     - With every window failing over at one edge, the reader serves the
       windows in turn, and the last one's first line comes later than the
       failover latency figure allows.
     - Serious
     - The bound of 14 edges is stated for an uncontended failover (one
       window fails over, the alternate egress is ready, no other window on
       its alternate path has a line to send). The k-th of k contending
       windows gets its first line at most k - 1 edges later. The reader's
       round-robin grants the lowest index above its last grant and starts at
       window 0 after a core reset. The testbench's failover figure counts
       uncontended failovers only.
     - ``failover_all`` at eight windows (every link dropped at one edge,
       contended bound and order asserted); the failover figure of the
       derivative's sign-off
   * - W3
     - The plan's text for the derivative freed a reclaim offer that the bank
       arbiter had turned down, so its line would never come back.
     - Minor
     - Already prevented in the design (R17), and the specification states
       it: a window's oldest sequence advances only on a grant, and each bank
       has a round-robin arbiter. The reclaim arbitration must stay in one
       cycle at eight windows, so that a window can still release a line in
       every cycle.
     - ``dense_reclaim`` at eight windows (buffer near full, dense coalesced
       acknowledgments)
   * - W4
     - The derivative shares the RTL with the released base, so a change made
       for eight windows could move the netlist or layout of release 1.2.
     - Minor
     - Code for the count goes into generate branches on ``WINDOWS``, and the
       branch that 3 takes keeps the base's text. The build compares the
       rebuilt base netlist and both base DEFs with those of release 1.2.
     - That comparison, ``make base-compare`` (``base-r13``)
   * - W5
     - The derivative's limits hold no goal on the SLVT share, idle power or
       banned masters, since sign-off's run gives no such figures to judge.
     - Minor (not adopted into the limits)
     - The project's own checks hold these targets on every level, the
       derivative included: SLVT at most 32% of the standard cells, idle
       power at most 15% of full load, and no instance of a banned master.
     - ``make w8-slvt``, ``make w8-idle-power`` and ``make w8-check-banned``
       on the derivative's routed database (``own-w8a``, ``whole-w8a``)
   * - D1
     - The derivative is a new level, with its own outline, netlist and
       layout on the updated kit, and none of the base's sign-off carries
       over to it.
     - Serious
     - The derivative is signed off at every target of the specification on
       its own routed database, and the own checks run on that database.
     - Whole sign-off runs of the level, the first in ``whole-w8a``; the own
       checks on its routed database
   * - D2
     - The bench left the lock when it began to take the window count from
       the design file, so a run changed for eight windows could check less
       at three, where the base is signed off.
     - Minor
     - Every run and check of the bench at three windows stays, and none is
       weaker. Changed runs: ``workload`` (each window must take its share of
       the lines); ``failover`` (the failover figure counts uncontended
       failovers only, and all three of the run's failovers must be
       uncontended and timed, as before); ``failover_all`` (new);
       ``dense_reclaim`` (every window releasing on one edge with the buffer
       full, and where no window is full the fill check now wants the ingress
       to stop at exactly the buffer's 512 lines, where any count from 256 to
       512 passed before);
       ``registers`` (every offset word, every unlisted word above the last
       window, ``RETURN`` bits above the last window, and one write and one
       acknowledgment to each window number from ``WINDOWS`` to 15). In
       ``bank_collision``, ``return_relink`` and ``ecc_count`` the text now
       follows the count and does the same at three windows.
     - The base's function checks with the changed bench (``function-r13``,
       and ``function-eco-r14`` on the ECO level)
