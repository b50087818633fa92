Ready-port margin
=================

Release 1.1 keeps less setup slack on the paths from ``ae_ready`` and
``pe_ready`` under the kit update than release 1.0 did: +15.3 and +18.2 ps
with every banned cell swapped, the updated RC and no repair
(``measure-i2``), against +21.7 and +31.3 ps on ``route-h6``
(``measure-h6``). A path from a port has no slack to borrow, so that margin
is what the ECO may lose there. This record finds the cause on ``route-i2``
and records the runs that restore the margin.

Cause on ``route-i2``
---------------------

Read from the per-end setup slack at SS of ``release-2`` (the sign-off's
timing table of ``route-i2``), the flow's own timing of ``route-i2``
(``9_route.spef`` from the flow's ``extract`` stage) and the kit's Liberty
files.

- The two ports reach many ends. Of the 921 ends whose worst setup path
  starts at ``ae_ready`` or ``pe_ready``, about 600 clock-gate enables from
  ``ae_ready`` and 100 from ``pe_ready`` lie between +27 and +60 ps at
  sign-off, with the worst at +27.4 ps. ``make eco-measure`` counts 747 path
  ends from ``ae_ready`` and 180 from ``pe_ready``. The output register's
  load enable, which the specification names as the only load of each ready
  input, and the store's pointers account for 59 and 51 of them (the count
  after the change below); the others were the clock gates of the egress
  stores, whose write enable depended on the ready input, because a line
  that went straight to the output was not written.
- Every one of those ends sat at the repair's aim. The flow's repairs and
  the threshold swap time the ready ports with 15 ps more input delay; at
  the final report the worst ``ae_ready`` path had +35.3 ps in the flow,
  that is the 20 ps setup margin and the 15 ps, and the threshold swap had
  put the last buffers of the distribution tree to RVT up to that aim.
  ``route-i3`` asked 25 ps instead of 15 ps and the repair stopped further
  short (*Hold recovery*).
- The clock-gate enable's setup time at SS spans 37 to 117 ps by size and
  threshold (ICGx4 SLVT about 37 ps, ICGx4 LVT 45 to 50 ps, ICGx8DC RVT
  108 to 120 ps). The two worst ends were ICGx8DC RVT gates, which the
  repair after the clock tree had sized up from the synthesized ICGx2 LVT.
- The flow and sign-off pick different port reference registers. At SS
  the register that sign-off picked clocks 7.9 ps after the flow's
  (340.7 ps against 332.9 ps in the flow's timing), which is the whole
  difference between the flow's +35.3 ps and sign-off's +27.4 ps on the
  worst ``ae_ready`` path. The flow picks over both corners at once;
  sign-off at each corner alone.

Changes
-------

- RTL (review row R26): each egress store writes every arriving line into
  the free entry at its write pointer, and only the pointer moves with the
  ready input. A line that goes straight to the output leaves a copy that
  nothing reads: the entry at the write pointer is free whenever a line
  arrives, and the store was empty then. The ports' function is unchanged,
  and the bench passes unchanged.
- Flow: every repair, the threshold swap, the final report and the ECO set
  the maximum delays of the core clock's ports from the register that
  sign-off picks at SS (``port_reference_offset``,
  ``set_port_max_delays``); the ready ports' 15 ps ride on top. The
  threshold swap keeps one offset through the swap and its end check.
- The constraints name their port budgets in variables; the values are
  unchanged.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - Decision
   * - ``route-j1``
     - Port delays raised by the reference offset where it was positive,
       the RTL unchanged
     - The repair after global routing ended 5.5 ps short on ``ae_ready``
       (``route-i2``: 0.2 ps), and the worst ``ae_ready`` path came out at
       +22.4 ps in the flow's own view, against +35.3 ps on ``route-i2``;
       the threshold swap stopped at its own check
     - Not kept: the repair stops short when it is asked for more on this
       many ends
   * - ``route-j2``
     - As ``route-j1``, with the store's writes taken off the ready inputs
     - 59 and 51 path ends from the ready ports; under the update +33.4
       and +42.4 ps (from +40.3 and +48.2 ps)
     - Not kept: a negative offset (-12.8 ps at the final report) was left
       out, so the repairs timed the ports up to 13 ps worse than sign-off
   * - ``route-j3``
     - As ``route-j2``, with the port delays set from sign-off's register
       in both directions, and the threshold swap keeping one offset
     - Finished layout, below
     - The candidate frozen database of release 1.2

Two earlier attempts at ``route-j3`` stopped at the threshold swap's own
check. The first restored the constraints' port delays for the check, which
time the ports up to 13 ps worse than sign-off; the second took the offset
anew after the swap, and the register that sign-off would pick had moved,
which moved the port paths by 2.6 ps. The swap now keeps the offset that it
started with.

The offset between the two picks moved from stage to stage on
``route-j3``: -0.3 ps after the clock tree, +2.2 ps after global routing,
-1.3 ps after detailed routing and -10.4 ps at the threshold swap. The
register that sign-off picks is the one whose clock is nearest the mean
halfway between early and late, and its late arrival, from which the port
paths count, can differ by a few ps from its neighbours'; sign-off's own
pick can move the same way between layouts.

``route-j3``
------------

``make finish gds`` at commit 40ef3d5: DEF MD5
2753c5da77e4ab39451a828c80f46f04, rebuilt bit for bit from a second full run
after the flow's procedures were renamed. Synthesis gives 69,228 cells
(release 1.1: 69,379).

``slack-j3`` is ``signoff run signoff/seginus_dma.toml --only slack -j 4``
on it: PASS, 36 of 36 items, in 715 s.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 715 s
   figures: period_ns=0.888 setup_slack_ns=0.022144 hold_slack_ns=0.003806
   setup/func/SS worst: u_replay.read_bank to u_alternate.gen_lane[1].u_decode.syndrome[1]
   ae_ready, worst end: u_alternate.read_pointer[2] D   +39.0 ps (release 1.1: +27.4 ps)
   pe_ready, worst end: clockgate$_215 ENA              +56.1 ps (release 1.1: +31.4 ps)

``measure-j3`` is ``make eco-measure`` on it:

.. code-block:: text

   port      stock_worst  updated_worst  delta   endpoints  updated_violating
   ae_ready  38.34        26.58          -11.76  59         0
   pe_ready  56.32        42.13          -14.19  51         0

Under the update the ready ports keep +26.6 and +42.1 ps with no repair,
above the +21.7 and +31.3 ps of ``route-h6``. The measurement reads the
port delays from the flow's pick of the reference register, as
``measure-h6`` and ``measure-i2`` did, so its figures compare with theirs;
the delta includes the pick's move between the two kits. The rest of the
design falls to -51.1 ps under the update with no repair (``measure-i2``:
-91.3 ps), which the ECO repairs.

Cell counts of ``route-j3`` against ``route-i2``, by instance name in the
final DEF, and hold cells by class from ``make hold-breakdown``:

.. code-block:: text

   cells                                  route-i2   route-j3
   synthesized cells kept                   68,726     68,509
   SRAMs                                        20         20
   hold delay cells and buffers              4,475      3,273
     scan inputs (shift)                     2,584      1,523
     functional flops                        1,177      1,119
     SRAM inputs                               411        389
     other logic pins                          303        242
   setup repair buffers and rebuilt gates    6,702      6,024
   port buffers (in, out)               731, 1,336 719, 1,336
   clock tree and SRAM clock buffers           677        623
   slew repair buffers                         132        148
   total with the SRAMs                     82,799     80,652
   placed standard cells                    82,779     80,632

Twelve fewer input ports got a port buffer at the clock-tree stage because
they already drove a single buffer from the placement's repair (42 ports
against 30); every input port still drives one buffer.

The flow's final report, which now times the ports as sign-off does, reads
setup +18.5 ps and hold +3.7 ps; the global route has no overflow and the
router left no violation. Hold after placement with ideal clocks reads
-9.3 ps (``flow_hold_place``, pending as before).

``eco-j3``
----------

``make eco`` and ``make eco-checks`` on ``route-j3``: 883 banned instances
swapped, 20 cells added, 1,705 resized (883 of them banned) and none moved,
in four rounds; the flow's view after routing reads setup +9.2 ps and hold
+6.0 ps, with no router or antenna violation. No banned master is left among
617,437 instances, and macros, supply wires, vias and pins equal the frozen
database's. ``eco-i2`` needed 1,498 added cells and 5,860 resized on
``route-i2``, whose paths fell to -91.3 ps under the update.

``whole-6``
-----------

``signoff run signoff/seginus_dma.toml --record -j 8 --out
build/signoff/whole`` on ``route-j3`` (commit 1cce94e, the databases of
40ef3d5): SIGNOFF PASS, 28 passed, in 54 minutes. It wrote
``runs/signoff.csv`` for ``seginus_dma``.

.. code-block:: text

   SIGNOFF PASS seginus_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS    0.022144 ns, u_replay.read_bank to u_alternate.gen_lane[1].u_decode.syndrome[1]
   hold/func/FF     0.003806 ns, u_alternate.gen_lane[7].u_decode.data_held[10] to ...syndrome[5] (SI)
   setup/shift/SS   7.1544 ns, haddr[8] to u_regs.hrdata[27]
   drop/VDD         1.7462 % (at most 3), 11 mV at macro_clkbuf_110342
   drop/VSS         1.9354 % (at most 3), 12.2 mV at _073313_
   mutants          29 of 30 caught, 20 of 20 in control
   power_mw=159.64 (standard cells 29.11, SRAMs 130.53) cell_area_um2=15592 synth_cells=69208

The own checks (``make own-checks`` with ``whole-6``'s parasitics): scan
shift through 16 of 16 chains, no unknown control output after reset on the
RTL and the routed netlist, SLVT 3.3% (2,647 of 80,632 cells), idle power
6.65% of full load (1.920 of 28.875 mW; full-load leakage 0.569 mW against
0.598 mW on ``route-i2``), and skew at port registers 19.3 ps for ``clk``
(insertion delay 282.8 to 321.4 ps, mean of all registers 302.1 ps) and
6.9 ps for ``hclk`` (165.1 to 176.1 ps, mean 169.3 ps).

Against release 1.1 (``whole-5``): setup +18.3 to +22.1 ps, hold +2.3 to
+3.8 ps, VDD drop 1.78 to 1.75%, VSS drop 1.71 to 1.94%, power 158.81 to
159.64 mW (standard cells 28.34 to 29.11 mW), cell area 15,762 to
15,592 um². The standard cells' full-load power rose by 0.8 mW although
their area fell: a line that goes straight to an egress output now also
writes a store entry. The VSS drop's worst point moved to a logic cell in the
middle band, still under the 3% limit.

``whole-eco-3``
---------------

``signoff run signoff/seginus_dma_eco.toml --record -j 8 --out
build/signoff/whole_eco`` on ``eco-j3`` (commit e5a4f3e): SIGNOFF PASS, 29
passed, in 54 minutes. It wrote ``runs/signoff.csv`` for
``seginus_dma_eco``.

.. code-block:: text

   SIGNOFF PASS seginus_dma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen           ports, pins, pin_order, outline, logic, clock_tree: 0 changes each
   setup/func/SS    0.015367 ns, u_ctrl.u_tracker.g_window[0].u_window.epoch[2] to g_window[1].u_window.watermark[1]
   hold/func/FF     0.003806 ns, u_alternate.gen_lane[7].u_decode.data_held[57] to ...syndrome[7] (SI)
   setup/shift/SS   7.1449 ns, haddr[8] to u_regs.hrdata[27]
   drop/VDD         1.7578 % (at most 3);  drop/VSS 2.0198 % (at most 3)
   mutants          29 of 30 caught, 20 of 20 in control
   power_mw=160.43 (standard cells 29.72, SRAMs 130.72) cell_area_um2=15597

The ECO's own checks (``make eco-checks``, ``make eco-own-checks`` with
``whole-eco-3``'s parasitics): no banned master among 617,437 instances;
macros, supply wires, vias and pins equal to the frozen database's; scan
shift through 16 of 16 chains; no unknown control output after reset; SLVT
2.4% (1,918 of 80,652 cells); idle power 6.38% of full load (1.880 of
29.486 mW); skew at port registers 21.3 ps for ``clk`` (insertion delay
288.5 to 329.4 ps, mean of all registers 308.1 ps) and 7.3 ps for ``hclk``
(168.1 to 179.7 ps, mean 172.3 ps).

Against release 1.1 (``whole-eco-2``): setup +10.7 to +15.4 ps, hold +2.5 to
+3.8 ps, VDD drop 1.79 to 1.76%, VSS drop 1.72 to 2.02%, power 160.26 to
160.43 mW, cell area 15,906 to 15,597 um², SLVT 6.2 to 2.4%.

``ci-3``
--------

A dry run of ``.ci/run`` (``make ci``) in a clean clone of commit 306adfb,
with an empty HOME and an empty build folder, passed in 30 minutes 27
seconds beside ``release-3``. It rebuilt the frozen DEF bit for bit as
``route-j3`` (MD5 2753c5da77e4ab39451a828c80f46f04) and the ECO DEF as
``eco-j3`` (MD5 201dbada22b33bb195fc936e0f64c8e2).

``release-3``
-------------

``signoff run signoff/seginus_dma.toml --release -j 8 --out
build/signoff/release`` on ``route-j3`` at commit 1d1397d (the later commits
change only records and documents): SIGNOFF PASS, 29 passed, in 57 minutes,
with the record check within the figures of ``whole-6``. The release bars
leave nothing open. The ECO level's release run (``release-eco-3``) and one
``make signoff`` from a clean checkout of the release commit (``signoff-3``)
followed.

.. code-block:: text

   SIGNOFF PASS seginus_dma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``store-1``
-----------

The store change had no test of its own, so a directed bench now drives
both egress modules alone (``make egress-store``). A scoreboard built from
the egress header table of the interface expects every line to leave once,
in order, with its header and data, and the output to hold while valid is
high and ready is low. The alternate's lines arrive with check bits from
the project's encoder, some with one lane corrected and some poisoned. Each
store is filled to the limit that its space or room flag allows, passed
straight through while empty, and emptied and refilled with bypassed lines
right before and after stored ones. Run at commit 240f205 with seed 1:

.. code-block:: text

   primary: 1326 lines checked, 553 bypassed, 773 stored, peak occupancy 3, 97 refills, 507 same edge, 2270 cycles
   alternate: 1429 lines checked, 459 bypassed, 970 stored, peak occupancy 11, 34 refills, 534 same edge, 2449 cycles
   alternate: 924 lanes with one bit flipped, 58 lines poisoned
   egress-store: PASS in 0.1 s

Each of seven faulted RTL copies fails it (``make egress-store-cases``):
either write pointer moving with every line, the alternate's header written
at the read pointer, the primary's store taken as empty while it holds a
line, a stored line's data written over the newest entry, and either flag
admitting a line past the store. A stray bypass write into the entry before
the write pointer goes unseen, and must: a line passes straight through only
while the store is empty, so no entry holds a line then. Both targets are in
``make ci``. The bench also runs in Verilator with the same figures.

``release-eco-3``
-----------------

``signoff run signoff/seginus_dma_eco.toml --release -j 8 --out
build/signoff/release_eco`` on ``eco-j3`` (MD5 of the DEF
201dbada22b33bb195fc936e0f64c8e2), started at commit 8ba5d52; the commits
that landed during the run add the directed egress-store bench and records,
and change no file that sign-off reads. SIGNOFF PASS, 30 passed, in 64
minutes, with the record check within the figures of ``whole-eco-3`` (every
figure equal) and the lock check passing. The frozen kinds show 0 changes
each, against 20 added, 1,705 resized and 61 moved cells and 3,701 rerouted
nets.

.. code-block:: text

   SIGNOFF PASS seginus_dma_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   frozen           ports, pins, pin_order, outline, logic, clock_tree: 0 changes each
   setup/func/SS    0.015367 ns, u_ctrl.u_tracker.g_window[0].u_window.epoch[2] to u_ctrl.u_tracker.g_window[1].u_window.watermark[1]
   hold/func/FF     0.003806 ns, u_alternate.gen_lane[7].u_decode.data_held[57] to u_alternate.gen_lane[7].u_decode.syndrome[7] (SI)
   setup/shift/SS   7.1449 ns, haddr[8] to u_regs.hrdata[27]
   drop/VDD         1.7578 % (at most 3);  drop/VSS 2.0198 % (at most 3)
   power_mw=160.43 cell_area_um2=15597

``ci-4``
--------

A dry run of ``.ci/run`` in a clean clone of commit 7958af7, with an empty
HOME and an empty build folder, passed in 28 minutes 10 seconds beside
``release-eco-3``. It ran the directed egress-store bench and its seven
faulted copies, and rebuilt both DEFs bit for bit as ``route-j3`` and
``eco-j3``.

``signoff-3``
-------------

A fresh clone of commit 8ba5d52 into an empty build folder, run with an
empty HOME: ``make finish gds eco views`` (16 minutes). The clone was then
moved on to commit 7958af7, release 1.2's commit, whose changes (the
directed egress-store bench and records) reran only synthesis, with an
unchanged netlist (1.5 minutes). ``make signoff`` (119 minutes) then ran the
whole sign-off of each level and the own checks of each, beside
``release-eco-3`` for its first minutes and alone after that. The frozen DEF
came out bit for bit as ``route-j3`` (MD5 2753c5da77e4ab39451a828c80f46f04)
and the ECO DEF as ``eco-j3`` (MD5 201dbada22b33bb195fc936e0f64c8e2). The
lock check has no locked copy to compare beside a fresh clone and reads N/A
there, and the release runs passed it. The record check passed on both
levels.

.. code-block:: text

   SIGNOFF PASS seginus_dma: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seginus_dma_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   seginus_dma      setup_slack_ns=0.022144 hold_slack_ns=0.003806 power_mw=159.64 cell_area_um2=15592
                    scan-shift: PASS chains_shifted 16/16, trace_faults 0
                    xprop: PASS 2 runs, unknown_samples 0
                    slvt: PASS slvt_share 3.3% (2647 of 80632 cells), limit 32%
                    idle-power: PASS idle_power_ratio 6.65% (idle 1.920 mW, full 28.875 mW), limit 15%
                    port-skew: PASS clk port skew 19.3 ps, mean 302.1 ps; hclk 6.9 ps, mean 169.3 ps
   seginus_dma_eco  setup_slack_ns=0.015367 hold_slack_ns=0.003806 power_mw=160.43 cell_area_um2=15597
                    check-banned: PASS none of 103 banned masters among 617437 instances
                    check-frozen: PASS macros, supply wires, vias and pins equal to those of the frozen database
                    scan-shift: PASS chains_shifted 16/16, trace_faults 0
                    xprop: PASS 2 runs, unknown_samples 0
                    slvt: PASS slvt_share 2.4% (1918 of 80652 cells), limit 32%
                    idle-power: PASS idle_power_ratio 6.38% (idle 1.880 mW, full 29.486 mW), limit 15%
                    port-skew: PASS clk port skew 21.3 ps, mean 308.1 ps; hclk 7.3 ps, mean 172.3 ps

With this run release 1.2 has passed every sign-off step planned for it:
both levels with ``--record`` and ``--release``, and ``make signoff`` from a
clean checkout of its commit.
