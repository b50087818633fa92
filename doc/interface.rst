Seginus-dma interface
=====================

Seginus-dma takes 64-byte host writes on its west edge, gives each one a
sequence number in its destination window and forwards it on the primary
egress at its east edge. It keeps every write in its replay buffer until the
destination confirms or flushes it. When a window's link goes down, the engine
sends every write of that window that is still open again, in sequence order,
on the alternate egress. This page gives what you see at the ports and in the
registers. The sizes follow the parameter ``WINDOWS`` (accepted 2 to 10).
The released block ``seginus_dma`` has ``WINDOWS`` = 3, and the derivative
``seginus_dma_w8`` has 8. Widths that depend on it are written with
``WINDOWS``, and section Eight windows gives their values for the
derivative.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.125 GHz (888 ps). Every port on the west and east edges
       is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Synchronized inside; every core flop is reset
       synchronously.
   * - ``hclk``
     - in
     - Fabric clock for the AHB-Lite target, 400 MHz, asynchronous to
       ``clk``.
   * - ``hresetn``
     - in
     - Fabric reset, active low. Synchronized inside.
   * - ``scan_en``, ``test_mode``
     - in
     - Scan shift enable and test mode. Hold both at 0 in functional use.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chains, ``scan_in[i]`` to ``scan_out[i]``: 0 to 14 on ``clk``,
       15 on ``hclk``. In functional mode ``scan_out`` carries the last flop
       of each chain and has no meaning.

Both clocks must run while either reset is asserted.

Write ingress (west edge)
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``
     - in
     - A write is offered.
   * - ``in_ready``
     - out
     - The engine takes the write at this edge when ``in_valid`` is also
       high. Driven from a flop.
   * - ``in_header[95:0]``
     - in
     - Write header, see below.
   * - ``in_data[511:0]``
     - in
     - The 64-byte line, byte 0 in bits 7:0.

A write is accepted on each rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. You may hold ``in_valid`` high and change the
header and data only after acceptance. ``in_ready`` may fall while
``in_valid`` is high; the write is then simply not taken.

.. list-table:: Ingress header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``addr``
     - Destination byte address on the primary path.
   * - 70:64
     - ``len``
     - Byte count of the write. Carried to the egress header unchanged.
   * - 71
     - reserved
     - Ignored.
   * - 75:72
     - ``window``
     - Destination window, 0 to ``WINDOWS`` - 1.
   * - 95:76
     - ``tag``
     - Carried to the egress header unchanged.

A write whose ``window`` is ``WINDOWS`` or more (8 to 15 at eight windows) is
accepted, counted in ``LINES_IN``, and dropped in its issue cycle, whatever
the state of the windows, the replay buffer and the primary egress buffer. It
takes no sequence number, slot or line, so it never holds up the writes behind
it. It is counted in ``BAD_WRITES`` and flagged in ``IRQ_STATUS.BAD_WRITE``,
and nothing is sent for it.

Each window numbers its writes with a 16-bit sequence that starts at 0 after a
core reset and grows by one for each accepted write of that window, wrapping
from 65535 to 0. A window holds at most 128 writes that are not yet reclaimed
(its outstanding range, from its oldest sequence up to but not including its
next sequence). The engine holds at most 512 writes in all.

Accepted writes enter a two-entry input buffer ahead of the issue stage.
``in_ready`` is low while any of these holds:

- the core logic is in reset, will enter it at the next edge, or has not yet
  received its configuration after a reset (see Resets);
- the input buffer is full.

The buffer fills while the write held in the issue stage cannot issue,
because its window already holds 128 writes, or the replay buffer bank that
it must use has no free line, or its window is on its primary path and the
primary egress buffer is full. ``in_ready`` is driven from a flop, so it falls
one edge after the buffer fills and up to two writes are taken after the
issue stage stalls. The engine takes one write per cycle while the issue
stage does not stall, and without a stall a write issues two edges after it
is accepted. Writes leave in the order accepted; a write that cannot issue
holds up the writes behind it, whatever their window.

Primary egress (east edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pe_valid``
     - out
     - A line is offered. Driven from a flop.
   * - ``pe_ready``
     - in
     - The crossbar takes the line at this edge.
   * - ``pe_header[127:0]``
     - out
     - Egress header, see below.
   * - ``pe_data[511:0]``
     - out
     - The line as accepted.

Every accepted write of a window that is on its primary path at its issue
cycle leaves on the primary egress, in acceptance order, with ``path`` = 0.
Once ``pe_valid`` is high, the header and data hold until ``pe_ready`` is
sampled high.

Alternate egress (east edge)
----------------------------

``ae_valid``, ``ae_ready``, ``ae_header[127:0]`` and ``ae_data[511:0]`` work
as the primary egress. The alternate egress carries the lines that the
alternate reader takes from the replay buffer, with ``path`` = 1, the address
translated by the window's offset and the data after SEC-DED correction.

.. list-table:: Egress header (both egress streams)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - ``addr``
     - Primary egress: the ingress address. Alternate egress: the ingress
       address plus the window's ``OFFSET``, modulo 2\ :sup:`64`, taken
       when the line is read from the replay buffer. Lines read after
       ``STATUS.CFG_BUSY`` reads 0 carry the new offsets, and a line read
       earlier may carry the old ones.
   * - 70:64
     - ``len``
     - As in the ingress header.
   * - 71
     - ``path``
     - 0 on the primary egress, 1 on the alternate egress.
   * - 75:72
     - ``window``
     - As in the ingress header.
   * - 83:76
     - ``epoch``
     - The window's epoch when the line was issued (primary) or read for
       sending (alternate). The destination returns it in its
       acknowledgments.
   * - 99:84
     - ``seq``
     - The write's sequence number in its window.
   * - 119:100
     - ``tag``
     - As in the ingress header.
   * - 120
     - ``poison``
     - Alternate egress only: a lane of the line had an error that SEC-DED
       could not correct. Always 0 on the primary egress.
   * - 124:121
     - ``generation``
     - The core's reset generation (see Resets). The destination returns it
       in its acknowledgments.
   * - 127:125
     - reserved
     - 0.

Acknowledgments (east edge)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pa_valid``, ``pa_ack[63:0]``
     - in
     - Acknowledgments from the primary path.
   * - ``pa_ready``
     - out
     - High whenever the core logic is out of reset. Driven from a flop.
   * - ``aa_valid``, ``aa_ack[63:0]``, ``aa_ready``
     - in, in, out
     - Acknowledgments from the alternate path, alike.

The engine takes one acknowledgment from each stream at every edge at which
its ``valid`` and ``ready`` are high.

.. list-table:: Acknowledgment format
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``seq``
     - Confirm: the first sequence of the bitmap. Flush: the new watermark.
   * - 23:16
     - ``bitmap``
     - Confirm only: bit i confirms sequence ``seq`` + i (modulo 2\ :sup:`16`).
   * - 24
     - ``kind``
     - 0 confirm, 1 flush.
   * - 27:25
     - reserved
     - Ignored.
   * - 31:28
     - ``window``
     - The window acknowledged.
   * - 39:32
     - ``epoch``
     - The epoch from the egress header of the lines acknowledged.
   * - 43:40
     - ``generation``
     - The generation from the egress header of the lines acknowledged.
   * - 63:44
     - reserved
     - Ignored.

A window's epoch is an 8-bit count that starts at 0 after a core reset and
grows by one at each failover and each return to the primary path. An
acknowledgment is taken only when all of these hold, and is otherwise dropped
and counted in ``ACKS_DROPPED``:

- its ``window`` is below ``WINDOWS``;
- it arrived on the stream of the window's present path (``pa`` while the
  window is on its primary path, ``aa`` while it is on its alternate path);
- its ``epoch`` equals the window's epoch;
- its ``generation`` equals the core's generation;
- for a confirm, at least one set bit of ``bitmap`` names a sequence inside
  the window's outstanding range; for a flush, ``seq`` lies inside the range
  or equals the window's next sequence.

A confirm marks each sequence that a set bit names and that lies inside the
outstanding range as confirmed. Bits that name sequences outside the range are
ignored, even where the slot that such a sequence used now holds a later
write. A flush moves the window's flush watermark to ``seq``: every sequence
from the window's oldest up to but not including ``seq`` is then covered. A
flush whose ``seq`` lies from the oldest sequence up to the present watermark
changes nothing. One whose ``seq`` lies below the oldest sequence is outside
the range, so it is dropped and counted. A confirm of a sequence that is
already confirmed or covered changes nothing. Whether an acknowledgment that
names only writes already confirmed or covered is counted in
``ACKS_DROPPED`` is free, because that depends on when those writes are
released.

Confirmed and covered writes are released in sequence order from the oldest,
at up to two lines per cycle over all windows, and their slots and lines are
reused. The oldest sequence of a window moves past a write only once it is
released.

Link state (east edge)
----------------------

``link_up[WINDOWS-1:0]`` gives the state of each window's primary link, high
while the link is up. It is sampled on every rising edge of ``clk``. The
derivative has ``link_up[7:0]``, and ``seginus_dma`` has ``link_up[2:0]``.

Failover
--------

Failover is level-sensitive. At every edge at which ``link_up[w]`` is sampled
low while window ``w`` is on its primary path, the engine moves the window to
its alternate path, advances its epoch and counts a failover in
``FAILOVERS``. The failover takes effect at edge 1, the edge after the one at
which ``link_up[w]`` is sampled low (edge 0). The snapshot is the set of the
window's writes that are issued but neither confirmed nor covered at that
point. From then on the alternate reader sends, in sequence order from the
window's oldest write, every write of the window that is neither confirmed
nor covered when the reader reaches it, on the alternate egress. It goes on
through the window's later writes for as long as the window stays on its
alternate path, so the snapshot always leaves before newer writes.

A write of the window issued up to edge 1 still goes to the primary egress
buffer and leaves on the primary egress. It is also part of the snapshot.
A write accepted at edge 0 or later leaves on the primary
egress only after the window has returned.

Failover latency counts rising edges of ``clk`` from edge 0 to the edge at
which ``ae_valid`` is first driven high with the window's first re-issued
line. The bound of 14 edges is for an uncontended failover: one window fails
over, the alternate egress is ready (``ae_ready`` high from edge 0 to the
first line), and no other window on its alternate path has a line to send,
counting a line already held in the alternate egress buffer. ``ae_valid``
then rises with the first line at edge 11.

The alternate reader sends at most one line per cycle over all windows on
their alternate paths and serves them in round-robin order. It takes the
lowest window index above the window that it served last, and after the
highest index it wraps round to window 0. After a core reset it starts at
window 0. It
comes back to one window at most every third cycle, so a single window on its
alternate path drains at one line per three cycles.

When k windows fail over at the same edge with ``ae_ready`` high, the reader
serves them in turn, so the window served k-th drives its first re-issued line
at most k - 1 edges after the uncontended bound, that is at most 14 + k - 1
edges after edge 0. A window that was already on its alternate path with a
line to send counts among the k. With all eight windows of the derivative
failing over at one edge, the last of them sends its first line by edge 21.

Order: within a window, lines on the alternate egress are in sequence order.
Across windows the order is free, except that the first lines of windows
that fail over at the same edge leave in the reader's round-robin order.

A window returns to its primary path only when software writes its bit in
``RETURN``. The request waits until the window's link is up (``link_up[w]``
sampled high), the window is on its alternate path and it has nothing
outstanding (every write released). It then takes effect at the next edge: the
window goes back to its primary path, its epoch advances and
``IRQ_STATUS.RETURNED`` is set. If the link falls while the request waits,
the request still waits, and it takes effect only once the link is up again
and the window has drained. A request is judged when it reaches the core,
before ``STATUS.CFG_BUSY`` reads 0 again. It is discarded if its window is
then on its primary path.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both acknowledgment streams name one slot in one cycle
     - Only the stream of the window's present path can be taken; the other
       acknowledgment is dropped and counted. The slot is updated once, from
       the taken one. Acknowledgments of different windows on the two streams
       are both taken in the same cycle.
   * - An acknowledgment is sampled at the same edge as ``link_up[w]`` low,
       or later, with the old epoch
     - Dropped and counted, and its writes stay in the snapshot. An
       acknowledgment sampled one or more edges before edge 0 is applied, and
       its writes are not part of the snapshot.
   * - A confirm and a flush reach one window in one cycle (on one stream,
       in consecutive cycles)
     - Both are applied. A write that is both confirmed and covered is
       released once.
   * - The alternate reader and a write need one replay buffer bank in the
       same cycle
     - The reader wins. The write takes a line in the other bank. If the
       other bank has no free line, the write waits.
   * - Two windows have lines to release in one bank in one cycle
     - One is released in that cycle. The other keeps its offer and is
       released in a later cycle; the order is free.
   * - A duplicate confirm of a window's oldest write is in the
       acknowledgment path while that write is released and its slot is
       issued to a new write
     - The duplicate changes nothing. The new write stays unconfirmed.
   * - One kind of interrupt event occurs again before the fabric has seen
       the first (for example two bad writes in adjacent cycles)
     - The events are merged. The ``IRQ_STATUS`` bit is set once, and no
       event is lost when the first has already been cleared.
   * - A register write arrives while the core is in reset and the fabric
       logic is not
     - It completes normally in the fabric domain. A ``COMMIT`` is delivered
       once the core leaves reset. A ``RETURN`` written while the core is in
       reset is discarded, because a core reset puts every window on its
       primary path.
   * - ``COMMIT`` is written while an earlier commit is still being
       delivered
     - The staged offsets are delivered again once the first delivery
       completes, so the core ends with the values of the last commit.

Registers (south edge, AHB-Lite)
--------------------------------

The AHB-Lite target has ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``,
``hready``, ``hwdata[31:0]``, ``hreadyout``, ``hresp`` and ``hrdata[31:0]``,
all on ``hclk``. A transfer starts when ``hsel``, ``hready`` and
``htrans[1]`` are high. Every access is taken as a 32-bit access to the word
that holds ``haddr``; ``hsize``, ``hburst``, ``hprot`` and ``hmastlock`` are
ignored. ``hresp`` is always 0 (OKAY). An address that the map does not list
reads 0 and ignores writes. A read that directly follows a write sees it:
``OFFSET_LO``, ``OFFSET_HI`` and ``IRQ_ENABLE`` return the value written,
``IRQ_STATUS`` the bits left after the clear, ``RETURN`` the new requests,
and ``STATUS`` the ``CFG_BUSY`` that a ``COMMIT`` or ``RETURN`` write sets.

``hreadyout`` is high except while the fabric logic is in reset, which lasts
until three ``hclk`` edges after ``hresetn`` is sampled high. A transfer that
starts in that time is held with wait states and completes normally once the
logic is out of reset, unless the core is in reset as well. A held transfer
is dropped at any ``hclk`` edge at which ``hready`` is low, the fabric logic
is in reset and the fabric sees the core in reset (as ``STATUS.CORE_RESET``
shows it). It then completes without effect: a read returns 0 and a write is
ignored. The target drops a pending transfer only while both domains are in
reset, because that is the only state in which it can clear the unknown data
phase after power-up. In a fabric reset alone nothing is dropped.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5E61 in bits 31:16, version 0x01 in bits 15:8, ``WINDOWS`` in bits
       7:0.
   * - 0x004
     - ``STATUS``
     - RO
     - Bit 0 ``CORE_RESET``: the core domain is in reset, as seen from the
       fabric. Bit 1 ``CFG_BUSY``: a configuration delivery is pending or in
       flight. It reads 1 from the read directly after a ``COMMIT`` write,
       or a ``RETURN`` write that requests a window, until the core holds
       the set. Bit 2 ``CORE_READY``: the core has its configuration and
       takes writes. Bits 7:4 ``GENERATION``: the reset generation that the
       fabric holds, which is the core's once ``CORE_READY`` reads 1.
   * - 0x008
     - ``COMMIT``
     - WO
     - Writing 1 to bit 0 copies every window's staged ``OFFSET`` to the
       committed set and delivers that set to the core as one transfer.
       Reads 0.
   * - 0x00C
     - ``RETURN``
     - RW
     - Write 1 to bit w to request window w's return to its primary path.
       Writing 0 has no effect. Reads the requests that have neither taken
       effect nor been discarded.
   * - 0x010
     - ``PATH``
     - RO
     - Bit w is 1 while window w is on its alternate path.
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - Bit 0 ``FAILOVER``, bit 1 ``ACK_DROP``, bit 2 ``BAD_WRITE``, bit 3
       ``RETURNED``. Each is set by its event and cleared by writing 1.
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - Bits 3:0 enable the matching ``IRQ_STATUS`` bits onto ``irq``.
   * - 0x020
     - ``LINES_IN``
     - RO
     - Writes accepted at the ingress, bad-window writes included.
   * - 0x024
     - ``LINES_REPLAYED``
     - RO
     - Lines sent on the alternate egress.
   * - 0x028
     - ``ACKS_DROPPED``
     - RO
     - Acknowledgments dropped on either stream.
   * - 0x02C
     - ``FAILOVERS``
     - RO
     - Failovers taken.
   * - 0x030
     - ``BAD_WRITES``
     - RO
     - Writes dropped for a window out of range.
   * - 0x034
     - ``ECC_CORRECTED``
     - RO
     - Lanes corrected by SEC-DED on the alternate reader.
   * - 0x100 + 8w
     - ``OFFSET_LO[w]``
     - RW
     - Staged translation offset of window w, bits 31:0.
   * - 0x104 + 8w
     - ``OFFSET_HI[w]``
     - RW
     - Staged translation offset of window w, bits 63:32.

Counters are 32 bits wide, wrap, and are cleared by a core reset. They are
kept in the core domain and copied to the fabric domain continuously. A read
shows a core event at most 16 ``hclk`` cycles after the ``clk`` edge of the
event, and so do ``PATH`` and ``RETURN``. An interrupt event sets its
``IRQ_STATUS`` bit within 16 ``hclk`` cycles. A ``RETURN`` bit whose request
was discarded or has taken effect reads 0 within 32 ``hclk`` cycles of the
write or of the return.

``irq`` is driven from a flop and is high while any enabled ``IRQ_STATUS``
bit is set. ``irq`` and the ``IRQ_STATUS`` bits are in the fabric domain and
are cleared by a fabric reset.

Eight windows
~~~~~~~~~~~~~

In the derivative ``seginus_dma_w8`` every per-window register and field
extends to windows 0 to 7 as below. The counters, ``STATUS``, ``COMMIT`` and
the interrupt registers have no per-window part and do not change.

.. list-table::
   :header-rows: 1

   * - Register or field
     - At eight windows
   * - ``ID``, bits 7:0
     - 0x08, so ``ID`` reads 0x5E610108.
   * - ``RETURN``, ``PATH``
     - Bits 7:0, one per window. Bits 31:8 read 0, and writing them has no
       effect.
   * - ``OFFSET_LO[w]``, ``OFFSET_HI[w]``
     - 0x100 to 0x13C, from ``OFFSET_LO[0]`` to ``OFFSET_HI[7]``.
   * - Ingress header ``window`` (bits 75:72)
     - 0 to 7 are taken. 8 to 15 are dropped as given in Write ingress.
   * - Acknowledgment ``window`` (bits 31:28)
     - 0 to 7 are taken. 8 to 15 are dropped and counted in
       ``ACKS_DROPPED``.
   * - ``link_up``
     - ``link_up[7:0]``.

The whole map fits in ``haddr[11:0]`` (0x000 to 0xFFF). The offsets are
decoded in 0x100 to 0x1FF, window w at 0x100 + 8w, which has room for 32
windows. At eight windows 0x140 to 0x1FF hold no register, so they read 0
and ignore writes like every unlisted address.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n`` low
     - 16 ``clk`` cycles and 4 ``hclk`` cycles, whichever is longer
     - All core state: all windows go back to their primary path with
       sequence 0, epoch 0 and nothing outstanding; the replay buffer is
       empty; the egress buffers are empty; the core's copy of the
       configuration and all counters are cleared.
   * - ``hresetn`` low
     - 8 ``hclk`` cycles and 16 ``clk`` cycles, whichever is longer
     - All fabric state: staged and committed offsets, ``RETURN``,
       ``IRQ_STATUS``, ``IRQ_ENABLE`` and the fabric's copies of counters
       and status.

A reset of one domain alone clears only that domain.

- Core reset alone. ``in_ready``, ``pa_ready`` and ``aa_ready`` are low from
  the second ``clk`` edge after the one at which ``rst_n`` is sampled low, and
  the core flops take their reset values from the edge after that, so no beat
  is taken by logic that is being reset. The core logic leaves reset three
  edges after ``rst_n`` is sampled high, and ``pa_ready`` and ``aa_ready`` are
  high from that edge. ``pe_valid`` and ``ae_valid`` are low from the edge at
  which the logic enters reset. Lines already accepted and not yet sent are
  lost; the destination sees them never, or once before the reset. The
  fabric side sees the core reset, abandons any delivery in flight and, once
  the core leaves reset, delivers the committed configuration again.
  ``pa_ready`` and ``aa_ready`` rise once the core logic is out of reset.
  ``in_ready`` rises only after that delivery has arrived.
- Fabric reset alone. The core keeps running with the configuration it last
  received, until the next ``COMMIT``. The core side abandons any transfer in
  flight to the fabric. Events in the core while the fabric is in reset are
  not flagged in ``IRQ_STATUS``, and none is flagged twice or invented when
  the fabric leaves reset. Counters keep counting in the core. After the
  fabric leaves reset, the counters, ``PATH``, ``RETURN`` and ``GENERATION``
  read 0 until ``CORE_READY`` reads 1, and correctly from then on. A
  ``RETURN`` request written before a fabric reset stays in the core if the
  core has taken it, and ``RETURN`` then shows it again once ``CORE_READY``
  reads 1. Otherwise it is discarded.
- Both together. The block starts as after power-up, at generation 1,
  so the crossbar must first drain the acknowledgments of earlier lines.

A register write or read in the first ``hclk`` cycle after ``hresetn`` rises
is held by ``hreadyout`` (see Registers). A write offered on ``in_valid`` in
the first ``clk`` cycle after ``rst_n`` rises waits for ``in_ready``.

Reset generation
~~~~~~~~~~~~~~~~

Acknowledgments of lines sent before a core reset can still be in the
crossbar after it, and the new writes start again at sequence 0 and epoch 0.
So that such an acknowledgment never confirms a new write, every line carries
a 4-bit reset generation and an acknowledgment is taken only when it returns
the core's present generation. The fabric domain holds the generation. It
advances it by one, modulo 16, each time it starts to deliver the
configuration to a core that has been in reset (a delivery that a further
core reset cuts short still counts), and the core takes the new value with
that delivery. A later ``COMMIT`` leaves the core's generation unchanged. After a
fabric reset alone the fabric takes the core's value back from the status
copy, and ``CORE_READY`` reads 1 once it has. The first generation after
power-up is 1.

An old acknowledgment can therefore match only after 16 more core resets,
or when the fabric has lost the count. The crossbar must drain or discard
the acknowledgments of lines sent before either of these:

- a reset of both domains;
- a core reset that starts after a fabric reset and before ``CORE_READY``
  reads 1 again.
