Seginus-dma specification
=========================

Seginus-dma is the failover replay DMA engine of one host-facing x16 port of a
multi-host PCIe switch. The switch has one engine per host port, eight in all.
The engine takes host writes as 64-byte lines, gives each a 16-bit sequence
number in its destination window and forwards it on the primary egress toward
the crossbar. It keeps a copy of every line in its replay buffer until the
destination confirms or flushes it. When a window's link drops, the engine
sends every open write of that window again, in sequence order, on the
alternate egress through the window's translated address range.

The block is one flat level, ``seginus_dma``, in ASAP7 at 1.125 GHz (888 ps).
It contains 20 SRAM macros and about 80,000 placed cells. The size parameter
is ``WINDOWS``, the number of destination windows, planned at 8, accepted from
2 to 10 and set to 3 after the first synthesis (see Size and area). It sets how many destination hosts can hold
writes in flight at once. The engine's rate of one line per cycle does not
depend on it. A derivative level, ``seginus_dma_w8``, is built from the same
sources with ``WINDOWS`` = 8 (see Eight-window derivative).

What you see at the ports and in the registers is given in *Seginus-dma
interface*. This page refers to that document by section and does not repeat
its tables.

Targets
-------

The specification's limits are stated at the slow corner (SS, 0.63 V, 100 C)
with 5% on-chip variation. Hold is also met at the fast corner.

======================== =================================== ======================================
Target                   Limit                               Measured by
======================== =================================== ======================================
Setup and hold           Met in ``func`` and ``shift``       Sign-off timing, extracted parasitics
Sustained ingress        At least 1000 lines per 1000 cycles Testbench, ``FIGURE lines_per_kcycle``
Failover latency         At most 14 core cycles, uncontended Testbench, ``FIGURE failover_cycles``
Slot update              Both streams merged in one cycle    Testbench, both streams on one window
SLVT share               At most 32% of cells                Cell count after routing
Static IR drop           Within 3% on each rail              Sign-off power grid analysis
Idle standard-cell power At most 15% of full load            Testbench idle and sustained runs
Skew at port registers   Within 30 ps                        Sign-off port check
======================== =================================== ======================================

Operation
---------

Normal operation
~~~~~~~~~~~~~~~~

A write accepted at the west edge is decoded, numbered in its window and
encoded with SEC-DED in lanes of 64 bits. In its issue cycle it takes a free
line of the replay buffer and a free slot of its window. The line and its
descriptor are written to the replay buffer and, while the window is on its
primary path, the line is pushed to the primary egress buffer. The slot records
the write as issued, with a pointer to its line.

The destination answers on the primary acknowledgment stream. A confirm marks
up to eight sequences from an 8-bit bitmap. A flush moves the window's flush
watermark, which covers every sequence below it. Confirmed and covered writes
are released in sequence order from the oldest, and their lines go back to
the free map. Field layouts, the acceptance rules for acknowledgments and the
release rate are given in *Seginus-dma interface*, section Acknowledgments.

Failover and return
~~~~~~~~~~~~~~~~~~~

Failover is level-sensitive. Whenever ``link_up[w]`` is sampled low while
window ``w`` is on its primary path, the engine moves the window to its
alternate path and advances its epoch. The alternate reader then walks the
window's slots in sequence order from the oldest. It reads every line that is
neither confirmed nor covered, corrects it, translates its address by the
window's ``OFFSET`` and sends it on the alternate egress. The reader goes on
through the window's later writes for as long as the window stays on its
alternate path, so no new write of the window overtakes the snapshot. A window
returns to its primary path only by a ``RETURN`` request, which takes effect
once the link is up and the window holds nothing outstanding. The outcomes
seen at the ports are given in *Seginus-dma interface*, sections Failover and
Where requests meet.

Units and pipeline
------------------

Every port is registered at the boundary. Each ready output comes from a flop
and each ready input feeds only a flop, so the block has no port-to-port path.
All units except the register file run on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit (module)
     - Function
   * - Ingress
     - Input skid buffer at the west pins, header decode, SEC-DED encode
       (``dma_secded_encode``) and the issue stage register.
   * - Issue (``dma_issue``)
     - Bank binding, sequence and epoch for the write in the issue stage.
   * - Window tracker (``dma_tracker``, ``dma_tracker_window``)
     - ``WINDOWS`` x 128 slots in flops. Per window, next and oldest
       sequence, flush watermark, epoch, path, reader pointer. Failover
       detect and return handling.
   * - Acknowledgment decode (``dma_ack_decode``)
     - One per stream. Checks and expands an acknowledgment into a 128-bit
       slot mask.
   * - Replay pick (``dma_replay_pick``)
     - Snapshot, two-level oldest-first pick, line pointer select,
       round-robin over windows on their alternate path.
   * - Reclaim (``dma_reclaim``)
     - One release candidate per window, one arbiter per bank.
   * - Free map (``dma_free_map``)
     - Per bank, a 256-bit free vector, a pipelined lowest-free pick and one
       prefetched free line.
   * - Replay buffer (``dma_replay_buffer``)
     - Both banks of macros behind ``dma_sram_256x64`` and
       ``dma_sram_256x128``, address and write registers, read capture.
   * - Primary egress (``dma_egress_primary``)
     - Four-entry buffer, ``pe_space`` flop, ``pe_*`` outputs from flops.
   * - Alternate egress (``dma_egress_alternate``)
     - Syndrome stage, correction and translation stage
       (``dma_secded_decode``), 16-entry buffer, ``ae_room`` flop,
       ``ae_*`` outputs from flops.
   * - Counters (``dma_counters``)
     - The 32-bit event counters, in ``clk``.
   * - Registers (``dma_regs``)
     - AHB-Lite target, staged and committed offsets, interrupt, in ``hclk``.
   * - Crossings
     - Configuration, status, event toggles and reset levels between the
       two clocks, on ``dma_sync`` and ``dma_reset_sync``.

The control units sit inside ``dma_ctrl``. The clock gate, bit synchronizer
and reset synchronizer are the wrappers ``dma_clock_gate``, ``dma_sync`` and
``dma_reset_sync``.

Write path
~~~~~~~~~~

The write waits in the issue stage until ``dma_issue`` fires it. It fires when
its window field is below ``WINDOWS``, the window is not full (128 writes
outstanding), the chosen bank has a prefetched free line, and either the
window is on its alternate path or ``pe_space`` is high. A write whose window
field is ``WINDOWS`` or more is consumed and dropped in its issue cycle.

The bank is chosen at the issue edge. If the reader has a read registered for
that edge, the write takes the other bank. Otherwise it takes the bank with
more free lines. The issue edge loads the SRAM address and write registers,
and the macros write at the following edge. The bound line is written into the
slot and is also the descriptor's address.

Acknowledgment path
~~~~~~~~~~~~~~~~~~~

An acknowledgment passes three edges.

- Edge a: it is sampled into the boundary flops when ``valid`` and ``ready``
  are both high.
- Edge a+1: its window, stream, epoch and generation are checked. Each
  sequence that a set bitmap bit names is checked against the outstanding
  range on its own, and only those inside it enter the 128-bit slot mask, so
  a bit that names a released sequence never reaches the slot that a later
  write now uses. A confirm is dropped only when no named sequence is inside.
  A flush is checked against the range with the next sequence included.
- Edge a+2: the tracker applies the mask. The epoch and path are compared
  again against the values in force in that cycle.

An acknowledgment sampled one edge before the link-down sample is therefore
applied at edge 1 of the failover path, before the snapshot at edge 2. One
sampled at the same edge as the link-down sample meets the new epoch at edge 2
and is dropped, and its slots stay in the snapshot.

The range is not checked again at edge a+2, which is safe for this reason. A
slot can be reused only when its window was full, and the full flag is
registered. A slot released at edge r is therefore issued again at edge r+1 at
the earliest. An acknowledgment whose check at edge a+1 saw the slot's old
write inside the range has r no earlier than a+1, so the reissue comes no
earlier than edge a+2, where the mask reaches the tracker. The slot is then
free, or being released or issued, and issue and release take priority over a
confirm in the slot update, so the mask changes nothing. A duplicate confirm of a
window's oldest write thus never confirms the write that reuses its slot.

Slot update
~~~~~~~~~~~

Each slot holds a 2-bit state (free, issued, confirmed, flushed) and a 9-bit
line pointer (bank and line). Its next state is formed in one cycle from the
issue, the confirm masks of both streams, the watermark cover and the reclaim
grant. The watermark is kept between the oldest and next sequences and raised
to the oldest whenever the oldest passes it. It is compared as an offset from
the oldest sequence through two thermometer masks, so neither a stale
watermark nor a sequence wrap can cover a new write. A window is full when its
next and oldest sequences differ by 128. That flag is registered from the
next-state values.

Release and free map
~~~~~~~~~~~~~~~~~~~~

Reclaim keeps one registered candidate per window, the slot at the window's
oldest sequence, valid when it is confirmed, flushed or covered. On the
alternate path the candidate must also lie strictly behind the reads that the
reader has already issued, so no line is freed before it has been sent. One
round-robin arbiter per bank grants one candidate per cycle. On a grant, the
window's oldest sequence advances and the slot goes free in the same tracker
update. A window whose candidate loses the arbitration keeps its oldest
sequence and offers the same slot again in the next cycle, so no line is
lost. The candidate is registered from the oldest slot after that update
(the next slot when the window is granted), so one window can release a line
in every cycle. The candidate registered in a window's failover cycle is
dropped, because it was judged while the window was still on its primary
path.

Each bank's free map picks its lowest free line in two stages. Stage 1 finds
the lowest two free lines in each group of 16. Stage 2 takes the lowest group
and skips the line picked in the previous cycle. The picked line waits as the
bank's prefetched free line. Released lines return registered, at most one per
bank per cycle.

Failover path
~~~~~~~~~~~~~

Failover latency counts ``clk`` edges from edge 0, at which ``link_up[w]`` is
sampled low, to the edge that first drives ``ae_valid`` high with the first
re-issued line. The path uses 11 of the 14 edges that the specification
allows.

The bound of 14 edges holds for an uncontended failover: one window fails
over, the alternate egress is ready (``ae_ready`` high from edge 0 to the
first line), and no other window on its alternate path has a line to send,
counting a line already held in the alternate egress buffer. Windows that
contend for the reader are served in turn, as described under Alternate
reader.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Step
     - Timing note
   * - 0
     - ``link_up[w]`` low registered at the east edge
     - Input budget below
   * - 1
     - Failover detect. Path set to alternate, epoch advanced, reader
       pointer set to the oldest sequence
     - Crosses from the east edge to the tracker
   * - 2
     - Snapshot. Need vector of the window (issued, not covered, from the
       reader pointer up to the next sequence) and 16 group bits, rotated
       from the reader pointer
     - 128 slots wide
   * - 3
     - Pick level 1. First non-empty group at or after the reader pointer's
       group, its 8 bits registered
     - 16-way rotated priority
   * - 4
     - Pick level 2. First slot in that group, sequence registered, reader
       pointer set to that sequence plus one
     - 8-way priority
   * - 5
     - Line pointer selected. ``rd_valid``, ``rd_bank``, ``rd_line``,
       ``rd_window`` and ``rd_epoch`` registered
     - 1,024-way pointer select, split as needed across the pick stages
   * - 6
     - SRAM address and enables of both banks registered. A write, if any,
       goes to the other bank at this edge
     - 888 - 27 - 55 (50 ps setup + 10%) = 806 ps to the macro pins
   * - 7
     - The macros read
     - Clock to output 218 ps typical + 10% = 240 ps
   * - 8
     - Read data captured at the macro pins
     - 888 - 240 - 27 = 621 ps for wire and capture setup
   * - 9
     - Syndrome per lane and descriptor fields registered
     - Route from the bank channel to the middle band
   * - 10
     - Correction, descriptor decode and translation registered at the
       alternate buffer input
     - 64-bit add of the window's ``OFFSET``
   * - 11
     - ``ae_valid`` driven high from the output flop
     - Output budget below
   * - 12 to 14
     - Not used
     - Left for stages that placement may ask for

From the link-down sample to the first replayed line the path takes
11 x 0.888 = 9.8 ns. The read capture needs its own edge because the kit's
SRAM model drives unknown data when the enable is low, so capture registers
load only in the cycle after a read. Edges 7 and 8 rest on the typical-only
SRAM model derated by 10%, so their slack is an estimate.

Alternate reader
~~~~~~~~~~~~~~~~

The reader starts at most one pick per cycle over all windows on their
alternate path and serves them in turn. A window is picked again at most every
third cycle, because a pick snapshots the window at edge 2 and moves its
reader pointer only at edge 4. The reader starts a pick only while
``ae_room`` is high, which means that the alternate buffer has at least six
free entries beyond the reads already in flight. With ``ae_ready`` low for
long, the reader stops, and the 16-entry buffer holds every read that was
already started.

The turn is kept by a round-robin arbiter (``dma_ctrl_arbiter``) in the window
select ahead of edge 2. Among the windows that are on their alternate path or
failing over, have work and were not picked in the two cycles before, it
grants the lowest window index above the window that it granted last. When
there is none above, it grants the lowest index that asks. After a core reset
it starts at window 0.

When k windows fail over at the same edge with the alternate egress ready, the
arbiter selects each of them once, in that order, before it selects any of
them again. The window served k-th therefore drives its first re-issued line
at most k - 1 edges after the uncontended bound, that is at most 14 + k - 1
edges after edge 0 (21 edges when all eight windows of the derivative fail
over). A window that is already on its alternate path with a line to send
takes a turn in the same way and counts among the k. The testbench's
``failover_cycles`` figure counts uncontended failovers only. Its run
``failover_all`` drops every window's link at one edge and asserts the
contended bound and the order of the first lines.

Protocol rules fixed by model checking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The failover and replay rules were model-checked before the tracker RTL was
written, in a model of the messages and a model of the tracker pipeline cycle
by cycle (``make model``; the models' own notes give their sizes and what they
leave out). The pipeline model showed that a pick that finds nothing must
still move the window's reader pointers to the next sequence that its snapshot
saw, or reclaim stays behind them for ever and the window never drains. It
also showed that the release candidate of the failover cycle can pass the
reader. The RTL does both as stated above, and the testbench runs
``return_relink`` and ``ack_race`` repeat the two traces.

A later check added two races to the models. In the pipeline model, a
duplicate confirm of a full window's oldest write meets the release of that
write and the reissue of its slot. It changes nothing only because the full
flag is registered and a confirm moves only a slot that was issued before the
edge, and the model fails when either is broken. In the message model, the
engine's core is reset while acknowledgments are still in the crossbar, and
an old acknowledgment confirms a new write unless the reset generation is
checked.

These rules follow from the models and bind users of the block:

- An acknowledgment is never older than one wrap of its window's sequence or
  epoch, nor than 16 core resets. The engine cannot tell such an
  acknowledgment from a new one.
- The alternate path does not fail. A second failure of a window that is
  already on its alternate path is not handled.
- A destination flushes only sequences that it holds. A flush beyond them
  releases writes that never arrived, and the engine cannot detect it.
- The watermark never moves back. A flush is applied only when it lies ahead
  of the watermark in force in its update cycle, measured from the oldest
  sequence.
- A confirm that meets a release or an issue of the same slot in one cycle
  changes nothing, because release and issue take priority in the slot
  update.
- With no read registered and equal free counts, a write takes bank 0.

Throughput and banks
--------------------

One line per cycle gives 64 B x 1.125 GHz = 72 GB/s. The x16 port at
32 GT/s carries 16 x 32 Gb/s x 128/130 / 8 = 63 GB/s, so the port keeps the
ingress busy at most 63/72 = 7 cycles in 8. The remaining 12.5% is the
headroom reserved for replay.

The macros are single-port, so each bank does one access per cycle. Two banks
give exactly one write and one read per cycle. The reader's bank is registered
at edge 5, before the SRAM address edge, and the write binds to the other
bank at edge 6. A write waits only when that other bank has no free line.
Releases run at up to two lines per cycle (one per bank) against one
allocation per cycle, so the free map refills faster than ingress drains it
while at least two windows are releasing.

These rates set the following figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Figure
   * - Round trip covered at full port rate, all windows
     - 128 x ``WINDOWS`` lines, at most 512, / 0.875 a cycle: 439 cycles
       (390 ns) at 3 windows, 585 cycles (520 ns) at 8
   * - One window alone, release limit
     - One line per cycle, 72 GB/s
   * - One window alone on its alternate path
     - One line every third cycle, 24 GB/s
   * - Full window snapshot drained alone
     - 128 x 3 = 384 cycles = 341 ns
   * - Three or more windows on their alternate paths
     - One line per cycle, 72 GB/s

Memories
--------

==================== ===== ============ ===============================================
Macro                Count Size (um)    Use
==================== ===== ============ ===============================================
``fakeram_256x64``   16    16.72 x 42.0 Data, one 64-bit lane each, eight lanes a bank
``fakeram_256x64``   2     16.72 x 42.0 Check bits, 8 per lane, (72,64) SEC-DED
``fakeram_256x128``  2     16.72 x 84.0 Descriptors, one per bank
==================== ===== ============ ===============================================

A line occupies one address in all ten macros of its bank: 512 data bits, 64
check bits and its 128-bit descriptor. The two banks hold 2 x 256 = 512 lines
(32 KiB of data). The descriptor is written at issue and has the layout below.
It carries no check bits.

======= ============ ==================
Bits    Field        Meaning
======= ============ ==================
63:0    ``addr``     Ingress address
70:64   ``len``      Ingress length
74:71   ``window``   Window
90:75   ``seq``      Sequence
91      ``bank``     Bank of the line
99:92   ``line``     Line in the bank
119:100 ``tag``      Ingress tag
127:120 reserved     0
======= ============ ==================

The kit's Liberty views for the macros are typical only. Sign-off derates
them by 10%, and every timing, power and IR figure that rests on them is an
estimate. The macro pins are all on the macro's west edge on M4, and the
macro obstructs M1 to M4 only. Orientation is R0 or MY, so the pins are
reached on horizontal M4.

Size and area
-------------

The outline below is the plan's estimate. It will be replaced by the figures
of the first synthesis, and ``WINDOWS`` is then set within 2 to 10 to come
nearest 80,000 placed cells.

============================================== =========== ============== =======================
Unit                                           Cells, plan Flops, counted Scales with ``WINDOWS``
============================================== =========== ============== =======================
Window tracker, 8 windows                      40,000      11,900         Yes
Datapath (ingress, egress, ECC, capture)       14,000      18,900         No
Free map, reclaim, acknowledgment decode, pick 5,000       1,800          Partly
Registers and crossings                        5,000       2,200          Partly
Clock tree, repair and hold buffers            16,000      0              Partly
Total                                          80,000      34,800
============================================== =========== ============== =======================

The register count comes from the pipeline above. The tracker holds
8 x 128 x 11 = 11,264 slot flops and about 80 flops of pointers and state per
window. In the datapath, the alternate buffer holds 16 x 640 = 10,240 flops,
the primary buffer 4 x 640 = 2,560, the SRAM write and capture registers of
both banks about 2,860, and the skid, issue, syndrome and correction stages
about 3,240.

The area is worked out in four steps.

1. Macros: 18 x 16.72 x 42.0 + 2 x 16.72 x 84.0 = 12,640 + 2,809 =
   15,449 um².
2. Standard cells: the estimate takes about one flop in four cells. Each
   flop is counted as an ``SDFHx1`` (0.3645 um², 0.0729 um²
   or 25% more than a ``DFFHQNx1``), and the other cells average
   about 0.08 um². That gives 20,000 x 0.3645 + 60,000 x 0.08 =
   12,090 um², of which scan insertion adds 1,458 um².
3. Core: (15,449 + 12,090) / 0.62 = 44,418 um².
4. Outline at height to width 1.3 : 1: width = sqrt(44,418 / 1.3) = 185 um,
   height = 240 um.

The standard cells then fill 12,090 / (44,418 - 15,449) = 42% of the area left
beside the macros, which leaves room for the growth of the kit update.

The register count does not fit that estimate. Its 34,800 flops alone take
34,800 x 0.3645 = 12,685 um² after scan (2,537 um² of it
from scan insertion), and with the same 60,000 other cells the standard cells
come to 17,485 um². In the 185 x 240 um core that is 74%
utilization. At 62% it needs a core of about 202 x 263 um. The datapath line
of the size table is the one that is short, mostly by the alternate buffer.
If the first synthesis confirms the count, either the outline grows or
``WINDOWS`` comes down, at about 5,000 cells and 1,490 flops a window. The
outline is frozen at RTL freeze.

First synthesis
~~~~~~~~~~~~~~~

The first full synthesis confirmed the register count and showed the plan's
size table short by about a third. The counts below are synthesized cells at
the slow corner, before scan insertion, clock trees and repair.

=========== ================= ========= ============
``WINDOWS`` Synthesized cells Flops     Run
=========== ================= ========= ============
8           108,631           35,375    ``synth-w8``
4           79,106            28,239    ``synth-w4``
3           70,090            26,455    ``synth-w3``
=========== ================= ========= ============

A window costs about 7,700 cells (its 1,408 slot flops, their update logic,
its share of the pointer select of the reader, its release candidate and its
configuration). Placement adds the scan enable tree and repair buffers, about
6% at ``WINDOWS`` = 8, and the clock trees and hold buffers add more after
that. With the plan's allowance of 16,000 cells for trees, repair and hold
buffers, ``WINDOWS`` = 3 comes nearest 80,000 placed cells, so the block is
built with ``WINDOWS`` = 3. Every other figure on this page that depends on
``WINDOWS`` is given for 3 unless it says otherwise. The outline is sized by
the floorplan script from the synthesized netlist, as described below.

Routed size
~~~~~~~~~~~

The routed frozen design of release 1.1 (``route-i2``) holds 82,779 placed
cells, and that of release 1.2 (``route-j3``) 80,632, not the 80,000 of the
plan. The plan's 16,000 cells for trees, repair and hold buffers come to
about 14,000 in release 1.1 and 12,100 in release 1.2. Synthesis gave 69,379
cells for releases 1.0 and 1.1 and 69,228 for release 1.2.

=============================================== ============ ============ ============
Cells                                           ``route-h6`` ``route-i2`` ``route-j3``
=============================================== ============ ============ ============
Synthesized cells kept                          68,726       68,726       68,509
SRAMs                                           20           20           20
Hold delay cells and buffers                    10,721       4,475        3,273
Setup repair buffers and rebuilt gates          6,774        6,702        6,024
Port buffers                                    2,067        2,067        2,055
Clock tree and SRAM clock buffers               677          677          623
Slew repair buffers                             122          132          148
Total                                           89,107       82,799       80,652
=============================================== ============ ============ ============

Release 1.0 (``route-h6``) held 10,721 hold cells, and the planned size was
corrected to about 89,000 placed cells then. A measurement of that layout
(*Hold recovery*) showed that 5,695 of them padded ends that already met the
flow's margin, because the hold repair pads such ends by default, and that
the exact extraction of the routed design comes within 3 to 6 ps of
sign-off's parasitics at the ends near the margin. Every hold repair now pads
only the ends under its margin. The margin on the routed design was set to
6 ps from that measurement, and is 10 ps since one scan end of ``route-k3``
read 2.4 ps short at sign-off with 6 ps. Of the 4,475 hold cells left, 2,584 are
at scan inputs and 1,177 at functional flops. The planned size of the block
is therefore corrected to about 83,000 placed cells (82,779 in
``route-i2``); the ECO level adds its own 1,498.

Release 1.2 (``route-j3``) holds 80,632 placed cells. Its egress stores no
longer take their write enables from the ready inputs (see Port budgets),
and the repairs build smaller distribution trees from those ports. Its hold
cells fell from 4,475 to 3,273, most of them at scan inputs (2,584 to
1,523), with a new placement from the new netlist; the cause of that fall
was not traced. Its ECO adds only 20 cells.

The present layout (``route-k4``) holds 82,523 placed cells, 4,725 of them
hold cells, with the routed hold margin of 10 ps, from 69,385 synthesized
cells. Its ECO adds 67 cells. The planned size is about 83,000 placed cells.

Floorplan
---------

The data flows west to east, from the ingress pins to the egress pins, so the
middle band of the core is kept free of macros. Bank 0 fills the north part
and bank 1 the south part. Each bank is three column pairs, two macros high
(84 um). The two columns of a pair are mirrored (MY on the west, R0 on the
east) so that their pins face a shared vertical channel. The write registers
and read capture registers of those macros sit in that channel. The check
macro sits in the middle pair, so its 8-bit lane slices travel at most half
the bank's width. The descriptor macro fills the east pair with one data
column.

::

                          north
     +-----------------------------------------------+
     |        [A|A]    [A|C]    [A|D]                |  bank 0
     |        [A|A]    [A|.]    [A|D]                |
     | ingress          tracker           egress     |  west: in_*
     |        [B|B]    [B|.]    [B|D]                |  east: pe_* ae_*
     | regs   [B|B]    [B|C]    [B|D]                |        pa_* aa_* link_up
     +-----------------------------------------------+  bank 1
           south: AHB, irq, scan, clocks, resets

A and B are data macros, C the check macro and D the descriptor macro of each
bank. One slot of each bank is empty.

With the 185 x 240 um core, the sizes follow.

- The banks take 2 x 84 = 168 um of the height, leaving a middle band of
  72 um.
- A bank's three pairs take 3 x 2 x 16.72 = 100.3 um of the width. With a
  strip of about 20 um for logic on each side, 185 - 40 - 100.3 = 44.7 um
  remain for the three channels, about 15 um each.
- The middle band holds the ingress pipeline at the west, the tracker and
  acknowledgment logic in the center, and decode, translation and both
  egress buffers at the east. The register file and the crossings sit at
  the south-west, near the AHB pins.
- The middle band gives about 72 / 0.048 = 1,500 M4 tracks and
  72 / 0.064 = 1,125 M6 tracks. Because the macros block only M1 to M4, the
  M5 to M7 routes of the west-to-east flows also pass over the banks.

Pins are placed by script, grouped by interface and ordered by bit to face the
logic that uses them. That order is the pin order handed over.

====== ======================================================= ===== ===================
Edge   Pins                                                    Count Length per pin
====== ======================================================= ===== ===================
West   ``in_*``                                                610   240 / 610 = 0.39 um
East   ``pe_*``, ``ae_*``, ``pa_*``, ``aa_*``, ``link_up``     1,419 240 / 1,419 = 0.17 um
South  AHB-Lite, ``irq``, clocks, resets, scan and test pins   133   185 / 133 = 1.4 um
North  None                                                    0
====== ======================================================= ===== ===================

The east edge has about 3.5 M4 tracks per pin, so its pins are spread over two
horizontal layers. Signals route on M1 to M7. The power grid uses M1 and M2
rails, straps on M8 and M9 and via stacks between them. The macros' M4 supply
pins are joined to the straps above them.

Clocking
--------

========= =================== ========================== ==================================
Clock     Frequency           Uncertainty (setup, hold)  Use
========= =================== ========================== ==================================
``clk``   1.125 GHz (888 ps)  27 ps, 8 ps                Core, every west and east port
``hclk``  400 MHz (2.5 ns)    75 ps, 8 ps                AHB-Lite target, ``irq``
========= =================== ========================== ==================================

The two clocks are asynchronous. In ``shift`` both run at 100 MHz.

Port budgets
~~~~~~~~~~~~

Each port delay is the specification's share for the logic outside the block.
The block's share is the period less that delay and the setup uncertainty, and
less the 30 ps skew allowed at the port registers.

=========================================================== ====== ======= ===== ========= ====
Ports                                                       Period Outside Left  Less skew Dir
=========================================================== ====== ======= ===== ========= ====
``in_valid``, ``in_header``, ``in_data``                    888    355     506   476       in
``in_ready``                                                888    355     506   476       out
``pe_*``, ``ae_*`` outputs, ``pa_ready``, ``aa_ready``      888    400     461   431       out
``pe_ready``, ``ae_ready``, ``pa_*``, ``aa_*``, ``link_up`` 888    445     416   386       in
AHB-Lite inputs and outputs, ``hresetn``, ``irq``           2,500  1,100   1,325 1,295     both
``rst_n``, scan and test pins in ``func``                   888    444     417   387       both
Every pin in ``shift`` (``clk`` uncertainty)                10,000 2,000   7,973 7,943     both
=========================================================== ====== ======= ===== ========= ====

All figures are in ps.

Inside, each of these paths is one flop and its wire to the pin. For an
output, the clock's insertion delay to the port register is also part of the
share. The tightest group is the east inputs, whose boundary flops sit in the
east strip next to their pins. Port drivers are modelled as
``BUFx4_ASAP7_75t_R`` and loads as 5 fF.

``ae_ready`` and ``pe_ready`` are the exception, because each one is the load
enable of the 640 flops of its egress output register, which sit along the
east edge. The next line of each output register is selected by the store's
state alone, since while the register loads the store's output is taken
exactly when it is not empty, so the ready input reaches no data select.
Each egress store writes every arriving line into the free entry at its
write pointer, whether the line stays or goes straight to the output, and
only the pointer moves with the ready input, so the ready input reaches none
of the store's write enables either: from ``ae_ready`` 59 path ends are
timed instead of 747, and from ``pe_ready`` 51 instead of 180 (runs
``measure-i2`` and ``measure-j3``). Every repair and the threshold swap time
these two ports with 15 ps more input delay than the constraints give, which
the kit update needs there (see Kit update).

The constraints count port delays from the register whose clock arrives
nearest the mean. Sign-off picks that register at each corner alone; the
layout flow, which loads both corners at once, picks one over both, whose
slow-corner clock came up to 13 ps from the one that sign-off picks. The
repairs, the threshold swap, the final report and the ECO time the core
clock's port paths from sign-off's slow-corner register, and the hold
repairs time the input ports 8 ps earlier, as sign-off does at FF alone.

Clock tree
~~~~~~~~~~

The ``clk`` pin is at the middle of the south edge. The tree runs north into
the middle band, and the root gates sit close to it. The SRAM clock pins are
taken off the tree while it is built, so that they get no macro tree of their
own. The SRAMs are then grouped by the channel that their clock pins face, and
each group of one or two gets two ``BUFx12`` buffers: one beside the driver of
a net of the replay unit's gated clock, which drives the long wire to the
channel, and one at the clock pins, because 25 fF of pin load at the end of a
long M5 wire cost up to 210 ps. The feeding net is chosen by timing: the
nearest by estimate is timed, every estimate is shifted by its error, and the
closest ten are timed again. The target is 90 ps ahead of the register mean,
so that the SRAMs' 50 ps hold time needs no padding on the write pins. The
replay unit's root gate already gives about 185 ps, so every group takes the
gate's own output net and ends near the register mean (291 to 337 ps against
312 ps in ``route-h2``). The west and east port registers are about 185 um apart. Their
branches are balanced to keep the skew at port registers within 30 ps. The
``hclk`` tree serves only the register file and the fabric side of the
crossings at the south-west.

Clock gating
~~~~~~~~~~~~

Gating is hierarchical. Root gates cover each tracker window, each datapath
stage, the replay unit and the register file. Synthesis adds enable-based
gates below them. Every gate's enable includes its domain's synchronized
reset, so the synchronous reset reaches every flop. A tracker window's root
gate opens for a reset, an issue to the window, an acknowledgment to it, a
reclaim grant, a watermark change in the previous cycle, a failover or
return, and a reader pick of the window. In ``shift`` the gates are forced on
through their test enable. The gate wrapper uses ``ICGx2``.

Clock crossings
~~~~~~~~~~~~~~~

Configuration crosses from ``hclk`` to ``clk`` as one request and acknowledge
handshake with held data, carrying every window's committed ``OFFSET`` and the
``RETURN`` bits as one set. Counters, ``PATH``, return pending and core-ready
cross back on a continuous handshake with held data. The configuration set
also carries the reset generation, and the status carries the core's copy of
it back. Events for the interrupt cross as toggles with a return path. Each
event kind has a pending bit in the core domain, and its toggle flips only
once the fabric's synchronized reference shows that the last flip has been
seen. Events that arrive meanwhile are merged into the pending bit, so two
events in adjacent core cycles never cancel. Each domain's reset state
crosses to the other as a level through ``dma_sync``.

The held-data buses and synchronizer inputs are constrained to a maximum
data-path delay of one core period of the mode rather than cut, which is
888 ps in ``func`` and 10 ns in ``shift``. The data is held
for the whole handshake, and the bound keeps every bit settled before the
receiver sees the request through its two synchronizer flops. No other timing
exception is planned.

Resets and modes
----------------

Resets
~~~~~~

Each reset pin passes through ``dma_reset_sync`` in its own domain. The third
stage gives the domain's reset and the second gives an early copy one edge
before it. The early copy drops ``in_ready``, ``pa_ready`` and ``aa_ready``,
so no port takes a beat while the logic behind it is in reset. Control flops
take the reset synchronously. Wide data flops (datapath lines, line pointers)
whose contents are covered by a valid bit are not reset. The four-state
simulation checks that no control output is unknown after reset.

A reset of one domain alone clears only that domain. The other side abandons
its handshake and reloads its toggle reference, so no handshake is left half
done and no event is counted twice or invented. After a core reset, the
fabric sends the committed configuration again and ``in_ready`` stays low
until it has arrived. That delivery carries a new reset generation, which
every egress header carries and every acknowledgment must return, so
acknowledgments of lines sent before the reset are dropped. The behaviour at the ports and the minimum lengths are
given in *Seginus-dma interface*, section Resets.

Each minimum length covers the domain's own three synchronizer stages and
reset edge, and lets the other domain see the level through two synchronizer
flops and abandon its handshake. For the core reset, 16 core cycles
(14.2 ns) exceed 4 fabric cycles (10 ns). For the fabric reset, 8 fabric
cycles (20 ns) exceed 16 core cycles.

Modes
~~~~~

========= ===================== =========== ============= ============ ====================
Mode      Clocks                ``scan_en`` ``test_mode`` Clock gates  Synchronized resets
========= ===================== =========== ============= ============ ====================
``func``  1.125 GHz and 400 MHz 0           0             By enable    As driven
``shift`` Both 100 MHz          1           1             Forced on    Held inactive
========= ===================== =========== ============= ============ ====================

Scan
~~~~

The design is full scan. Every flop is an ASAP7 ``SDFH``, which has only a
``QN`` output. The chains run through ``QN``, so each flop inverts the shifted
data, and the scan shift simulation expects each chain's output inverted once
per flop.

There are 16 chains, none mixing the two clocks, balanced within each domain
and stitched in placement order. The ``clk`` chains take scan ports 0 to 14
and the ``hclk`` chain takes port 15, so the constraints time each scan pin
against the clock of its chain. In ``func`` each ``scan_out`` follows the
last flop of its chain and has no meaning.

========= ================= ====== ============
Domain    Flops (estimate)  Chains Length
========= ================= ====== ============
``clk``   33,500            15     About 2,230
``hclk``  1,300             1      About 1,300
========= ================= ====== ============

A full load of the longest chain takes about 2,230 x 10 ns = 22 us in
``shift``.

Power
-----

Power and IR drop are taken at the slow corner, where the specification's
limits stand, and the idle and full-load figures are given there too. Full
load is the testbench's sustained run. Idle is the testbench's idle run with
links up, clocks running and no writes.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is unrestricted. SLVT is used only where repair needs it, up to the
specification's 32% of cells, because its leakage counts in full in the idle
figure and its four-input cells are banned by the kit update. Hold repair
alone may use the RVT and LVT delay cells (``HB1xp67`` to ``HB4xp67``), which
give about 1.6 times the delay of a ``BUFx2`` for their area. They are barred
from every other repair, where they would become slow port and setup buffers.

Idle power
~~~~~~~~~~

With no writes and no acknowledgments, every root gate over the tracker, the
datapath and the replay unit stays closed, so these clocks stop. Idle power
is then the leakage of every cell, the ungated trunk from the pin to the root
gates, the few flops that sample every cycle (``link_up``, the ready flops)
and the status crossing. The free maps and the counters have root gates of
their own, because synthesis puts no enable gate on a flop with a
synchronous reset, and ungated they took 1.2 mW of idle power in the first
routed design. The limit is

    P(leakage) + P(ungated tree) + P(always-on flops) <= 0.15 x P(full load).

The macros are not counted on either side. Leakage at 100 C is a large idle
term, so SLVT is kept to the paths that need it, and a last layout stage
moves cells with setup slack to RVT on the routed design, keeping 20 ps of
setup margin (8 ps in the derivative, see Kit update).

IR drop
~~~~~~~

Supply is fed at bump sites on the M9 straps, each rail on a 50 um pitch, not
over every strap. On the 193 x 251 um core that is 4 x 5 = 20 sites per rail,
with the VSS sites half a pitch from the VDD sites. Each 16 um bump covers
three M9 straps of its rail, and the analysis is fed at points along those
straps under the bump.
The static drop on each rail must stay within 3% of 0.63 V, which is 18.9 mV.

================================== ====== ==================
Load                               Power  Current at 0.63 V
================================== ====== ==================
``fakeram_256x64``, each           3 mW   4.8 mA
``fakeram_256x128``, each          5 mW   7.9 mA
One bank (9 x 3 + 5)               32 mW  50.8 mA
All macros (18 x 3 + 2 x 5)        64 mW  101.6 mA
================================== ====== ==================

At 0.63 V the same power draws 11% more current than at 0.7 V, and the 3%
allowance is 10% smaller, so the grid is checked at the slow corner only.
Each bank lies under about six sites per rail (three columns by two rows), so
each site feeds about 50.8 / 6 = 8.5 mA of macro current. No point is more
than 25 x sqrt(2) = 35 um from a site. For the macro current alone, the path
from a site to the farthest supply pin may therefore have at most
18.9 mV / 8.5 mA = 2.2 ohm. The standard-cell current from the full-load run
is added to that before the strap pitch is fixed. The macro powers are the
specification's figures at full rate, so the drop is an estimate.

The SRAMs draw about 200 mA of the 250 mA on VDD, and their current climbs
from their M4 pins through the M7 landing straps to M8 and M9. The grid
therefore has 1.6 um M8 straps at a 5.4 um pitch per net, 1.6 um M9 straps at
5.556 um (nine pitches to one bump pitch, so that every bump lands on its
rail's straps), and 0.288 um M7 landing straps at 5.4 um with two-cut via
stacks, which give the channels between SRAM columns two stack columns of
each net.

Kit update
----------

After sign-off on the frozen kit, a kit update is applied by script. It bans
SLVT cells of four or more inputs, the two smallest SLVT inverters and
buffers and the smallest integrated clock gate of every Vt. It raises wire
capacitance per unit length by 10% on M1 to M4 and by 6% on M5 to M7, both in
the extraction rules and in the layer RC. The ECO keeps the frozen outline,
pins, macros and power grid. It must leave no banned instance, meet every
target above under the new RC and report the instances it changed.

The frozen design is closed on the frozen kit with its full cell set. To leave
room for the ECO, the frozen flow repairs to 20 ps of setup margin at the slow
corner, keeps the placement density low enough that cells can grow and
buffers can be added in place, and routes nets longer than about 50 um on M5
to M7.

The 20 ps margin is sized as follows.

- A four-input SLVT cell swapped for its LVT equivalent loses about 7 ps, so
  the margin covers two such cells on one path.
- On a short M1 to M4 net the delay is mostly the driver charging the wire
  and the pin load ("Area penalty for sublinear signal propagation delay on
  chip", section 2). If the wire is about half of that load and the load term
  about half of the stage delay, 10% more wire capacitance adds about 2.5%.
  Over a path that uses the whole 888 - 27 = 861 ps, that is about 22 ps.
- On a long M5 to M7 net with repeaters, the delay per unit length grows with
  the square root of the wire's resistance and capacitance ("Optimal n-tier
  multilevel interconnect architectures for gigascale integration (GSI)",
  section IV), so 6% more capacitance adds about 3% to the wire delay.

The two effects together exceed 20 ps on a full-length path through banned
cells, so the ECO is planned as a repair round rather than swaps alone. It
swaps each banned cell for its nearest allowed equivalent, then repairs setup
and hold under the new RC by resizing, buffering and restructuring, with
incremental placement and routing.

Banned cells
~~~~~~~~~~~~

``eco/kit_update.py`` finds the banned masters in the slow-corner Liberty of
the installed kit on every build, and ``make banned-count`` counts them in a
database. Every pin that the Liberty declares an input counts, clock, enable
and scan pins included. "Smallest" is decided by area, and at equal area the
weaker drive is the smaller. The HB delay cells are not counted as buffers,
because the kit sizes them for delay and not for drive.

================================ ======= =========================================
Rule                             Masters Which
================================ ======= =========================================
SLVT with four or more inputs    96      every AND4 to AND5, AO, OA, AOI and OAI cell
                                         of four or more inputs, NAND4, NOR4, OR4,
                                         OR5 and the like, and the scan flops
                                         ``SDFHx1`` to ``SDFHx4`` and ``SDFLx1`` to
                                         ``SDFLx4`` and ``DFFASRHQNx1``, whose clock,
                                         scan enable and scan input bring them to four
Two smallest SLVT inverters      2       ``INVxp33`` and ``INVxp67`` (0.04374 um²,
                                         like ``INVx1``, which drives more)
Two smallest SLVT buffers        2       ``BUFx2`` (0.0729 um²) and ``BUFx3``
                                         (0.08748 um²)
Smallest clock gate of every Vt  3       ``ICGx1`` in SLVT, LVT and RVT
================================ ======= =========================================

Each banned master is replaced by the same cell one Vt up (SLVT to LVT), which
keeps the footprint, and ``ICGx1`` by ``ICGx2`` of its Vt. The frozen flow
never uses ``ICGx1``, so the swaps are all SLVT to LVT. ``route-h6`` holds 863
banned instances of 35 masters, most of them ``AO221x1`` (221), ``AO332x1``
(111), ``BUFx3`` (92), ``AO32x1`` (78) and ``SDFHx1`` (61).

Updated RC
~~~~~~~~~~

The updated extraction rules are the kit's with both capacitance columns of
every table scaled, the coupling and the fringe of the OVER, UNDER,
DIAGUNDER and OVER-UNDER tables of each metal: 3,050 values in 210 tables. A
table that couples two layers, such as M4 under M5, holds the capacitance of
the wire on its first layer, so that layer's factor applies. Spacings and the
resistance tables stay as they are. The layer RC of the flow's own estimates
gets the same factors on M2 to M7. M1's capacitance is a placeholder for a
negative fit and stays, and the signal and clock wire RC are scaled by the
mean factor of the layers that each is routed on (1.08 for M2 to M7 and 1.07
for M4 to M7). ``make check-rc`` extracts five routed nets that lie at least
95% on M2 to M4 and five on M5 to M7 with both rules, and requires each
wire capacitance to rise by its layers' factor within 0.005 (measured 1.098
to 1.099 and 1.061); it fails on the stock rules.

Measured margin
~~~~~~~~~~~~~~~

``make eco-measure`` times the frozen database under the updated kit with
every banned instance swapped for its nearest allowed master and no repair.
On ``route-g1`` setup at SS fell from +20.0 to -54.3 ps, the swaps alone
giving -44.5 ps and the capacitance alone -6.5 ps, and hold at FF did not
move. The paths from ``ae_ready`` lost 29.0 ps and those from ``pe_ready``
12.3 ps. Those paths start at a port and have no slack to borrow, where the
ECO's repair can size and buffer every other path, so the margin that the
ECO needs is the loss on the ready paths.

After the ready inputs were taken off the data selects and given 15 ps more
in the repairs, ``route-h6`` loses 6.7 ps from ``ae_ready`` (28.3 to
21.7 ps) and 8.0 ps from ``pe_ready`` (39.2 to 31.3 ps), so the ECO needs at
least 8 ps on the ready paths. The frozen design keeps 28.3 ps there in
the flow's extraction, and sign-off (``whole-4``) reads +29.3 ps from
``ae_ready`` and +45.9 ps from ``pe_ready``, with +19.4 ps on the worst path
of the design. The other paths fall to -82.2 ps, nearly all through
the 863 swapped four-input SLVT cells of the control unit, and the ECO repairs
them.

Release 1.1 (``route-i2``) kept less under the update: +15.3 ps from
``ae_ready`` and +18.2 ps from ``pe_ready`` (``measure-i2``). Its repairs
held the ready paths at their 15 ps aim and no further, and each ready input
still reached the write enables of its egress store, whose 16 and three
entries of one line each sit behind their own clock gates: 747 and 180 path
ends in all. With the store's writes taken off the ready inputs and the
port paths timed from sign-off's register, the present layout ``route-k4``
keeps +29.8 ps from ``ae_ready`` and +39.6 ps from ``pe_ready`` under the
update, with no repair (``measure-k4``; release 1.2's ``route-j3`` kept +26.6
and +42.1 ps).

The nets expected to suffer most are the long M2 to M4 nets without
repeaters and the high-fanout nets whose load is mostly wire.

- The link-down and epoch compare signals that fan out to a window's 128
  slots in the update cycle.
- The inputs of the 1,024-way line pointer select at edge 5.
- The M4 hops between macro pins and their channel registers, which cannot
  move to a higher layer because the macro pins are on M4.
- The capture-to-syndrome routes from the bank channels into the middle band
  at edge 9, where any part left on M4 takes the larger increase.

Margins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The eight-window derivative starts on the updated kit and needs no ECO, so
the allowances above that the base keeps for the kit update are left out. It
keeps the margins that cover the difference between the flow's timing and
sign-off's, which the base has as well.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Margin
     - Base
     - Derivative
     - What it covers
   * - Setup margin at SS of the repairs before routing and of the threshold
       swap
     - 20 ps
     - 8 ps
     - In the base, the kit update, sized above. In the derivative, the flow
       against sign-off, as on the routed design.
   * - Setup margin at SS of the repair on the routed design
     - 28 ps
     - 8 ps
     - 20 ps for the kit update and 8 ps for the flow against sign-off. The
       routed repair reads its own extraction, which read setup about 6 ps
       better than the extraction of the later stages (``route-c8``, +22.0
       against +15.7 ps).
   * - Input delay added on ``ae_ready`` and ``pe_ready`` in every repair and
       the threshold swap
     - 15 ps
     - None
     - The kit update, see Measured margin.
   * - Placement density
     - 0.62, the starting utilization
     - 0.70
     - In the base, room for cells to grow and for the ECO's buffers to be
       added in place.
   * - Late derate that the synthesis estimate adds to sign-off's on paths
       between registers
     - 5%
     - 3%
     - The part of the estimate that placement and the clock tree take back,
       and in the base also the setup margin for the kit update.
   * - Hold margins: 5 ps on the estimates, 10 ps on the routed design, 20 and
       10 ps at the SRAM inputs, input ports timed 8 ps earlier
     - Kept
     - Kept
     - The flow against sign-off, see Routed size.
   * - Port paths of ``clk`` timed from the register that sign-off picks at SS
     - Kept
     - Kept
     - The flow against sign-off, see Port budgets.

Eight-window derivative
-----------------------

``seginus_dma_w8`` is the block at ``WINDOWS`` = 8. It is built from the same
RTL, testbench, constraints and flow as the base, in an outline of its own
and on the updated kit from synthesis on. It needs no ECO. It must be signed
off at every target of this page, and it is then released beside
``seginus_dma`` and ``seginus_dma_eco``.

Window count
~~~~~~~~~~~~

The count reaches the RTL and the testbench from the level's design file
through the define ``DMA_WINDOWS``, which sets ``WINDOWS`` in the top. The top
defaults it to 3, and the derivative's design file gives ``DMA_WINDOWS=8``.
Code that only the count needs goes into generate branches on ``WINDOWS``,
and the branch that 3 takes keeps the base's text. The build compares the
rebuilt base netlist and both base DEFs with those of the base's recorded
layout runs (``make base-compare``; ``route-k4``, frozen DEF MD5
656a1873..., and ``eco-k4``, ECO DEF MD5 8aa5e3da...), so a change for eight
windows cannot move the base levels unnoticed.

Updated kit
~~~~~~~~~~~

The derivative uses the kit update described in Kit update from synthesis
on. The banned masters are left out of synthesis and of every repair of the
layout, the layout tool reads the updated layer RC, and every sign-off
corner is extracted with the updated rules. Its margins are given in Margins
of the derivative.

Size
~~~~

The first synthesis at eight windows on the updated kit (``synth-w8a``) gave
105,514 cells, 35,406 of them flops, before scan insertion. Release 1.2
synthesized 69,228 cells and 26,486 flops, so each of the five added windows
costs about 7,300 cells and 1,780 flops, near the 7,700 cells a window that
the first synthesis on the frozen kit gave (see First synthesis). SLVT is 3.3%
of the cells. The placed counts are those of the derivative's first
routed layout (run ``route-w8a``), scan flops, clock tree, repair and hold
buffers included, taps and fillers left out.

=================================== ================= ====== ============
Unit                                Synthesized cells Flops  Placed cells
=================================== ================= ====== ============
Window tracker                      32,783            12,026 36,068
Alternate egress                    23,433            12,175 26,895
Replay pick                         9,550             411    10,461
Reclaim                             8,957             112    9,533
Free maps, both banks               5,835             888    6,109
Primary egress                      5,432             2,541  7,307
Ingress                             4,679             1,889  7,721
Crossings and reset synchronizers   4,145             1,538  4,498
Registers                           3,482             1,098  3,867
Acknowledgment decode, both streams 3,177             388    3,666
Replay buffer, with the 20 SRAMs    3,158             2,132  4,951
Counters                            873               205    951
Top                                 10                3      27
Total                               105,514           35,406 122,054
=================================== ================= ====== ============

One level or two
~~~~~~~~~~~~~~~~

The derivative is built as one flat level unless one of two measurements
calls for two levels. Both are taken before its outline is frozen.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Measurement
     - Two levels above
     - Result
     - Run
   * - Synthesized cells on the updated kit
     - About 110,000
     - 105,514
     - ``synth-w8a``
   * - Peak memory of sign-off's ``slack``, ``ir`` and ``gatesim`` groups
       with four jobs, on the first routed flat layout
     - 40 GB
     - 14.9 GB, all three groups passed (21.0 GB in ``mem-w8b``, whose
       ``gatesim`` did not end)
     - ``mem-w8c``

Both stay under their limits, so the derivative is one flat level. A whole
sign-off run with eight jobs needs more: ``whole-w8a`` peaked at 43.0 GB
while its ``rtl`` group read the design twice, so on a 48 GB machine it must
run alone.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The floorplan script sizes the core from the synthesized netlist at 1.3 : 1
and 62% starting utilization, as it did for the base. For the
netlist of ``synth-w8a`` it gave a core of 212.166 x 276.480 um (58,660 um²)
at 61.77% starting utilization, and a die of 216.486 x 280.800 um
(60,789 um²), against the base's core of 193.104 x 251.100 um. This outline
is frozen with the derivative's RTL.

The macros keep the base's arrangement. Bank 0 is in the north and bank 1 in
the south, each as three column pairs facing shared channels, with the check
macro in the middle pair and the descriptor macro in the last. The middle
band holds the ingress, the tracker and the egress from west to east, and it
is taller than the base's to make room for the larger tracker. Pins are
placed by the same script in the same order on each edge, and
``link_up[7:0]`` is on the east edge, which then has 1,424 pins against the
base's 1,419. The power grid and the bump pattern are the base's, a 50 um
pitch on each rail with the VSS sites half a pitch from the VDD sites.
Signals route on M1 to M7 and the grid's straps are on M8 and M9.

Paths that lengthen with the count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four paths of the control unit lengthen with ``WINDOWS``. The other selects
by window, such as the issue stage's and the offset select of the alternate
egress, grow from three inputs to eight.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Path
     - At eight windows
     - How it is closed
   * - Acknowledgment mask
     - Each stream's 128-bit mask and window field fan out at edge a+2 to the
       slot update of every window, 1,024 slots against the base's 384. At
       edge a+1 the decode selects the named window's oldest sequence, count
       and epoch from eight windows.
     - Closed by the placement repairs with no RTL change. The worst
       placed paths, from the primary acknowledgment's window to a window's
       watermark and from the alternate acknowledgment's window to its mask,
       have +48.3 to +54.1 ps (``route-w8a``).
   * - Pick over windows
     - The window select compares reader and next sequence of each window and
       takes the round-robin grant over the eight windows on their alternate
       paths. At edge 2 the snapshot selects the chosen window's 128-bit need
       vector and pointers out of eight.
     - Closed by the placement repairs with no RTL change. No path of the
       window select is among the ten worst of ``clk`` after placement,
       which have +48.3 to +54.1 ps (``route-w8a``).
   * - Reader's line select
     - At edge 4 one of 128 groups of eight line pointers (8 windows x 16
       groups) is selected, and at edge 5 one pointer of that group. The
       select is 1,024-way against the base's 384-way.
     - Closed by the repairs with no RTL change. It is the worst path before
       the repair on the global routes (-50.5 ps) and has +22.4 ps after it
       (``route-w8a``).
   * - Reclaim arbitration
     - Each bank's arbiter takes the registered candidates of eight windows,
       and its grant reaches the tracker's slot update and the window's
       oldest sequence in the same cycle. It stays in one cycle, because a
       register between offer and grant would let a window release only
       every other cycle, below allocation's one line per cycle.
     - Closed by the placement repairs with no RTL change. A window's oldest
       sequence to its reclaim candidate has +48.9 ps after placement
       (``route-w8a``).

A stage that these fixes add to the failover path must come out of edges 12
to 14, so that an uncontended failover stays within 14 edges. With all eight
windows failing over at one edge, the bound of Alternate reader is 21 edges.
