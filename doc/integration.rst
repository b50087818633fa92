Integration notes
=================

Seginus-dma is placed once per host-facing x16 port of the switch, eight
times in all. Each copy is the same hardened block built with ``WINDOWS`` = 3.
It is handed over in two databases of one design: ``seginus_dma``, signed off
on the frozen kit, and ``seginus_dma_eco``, the same design after the late kit
update, signed off on the updated kit. Use the ECO level's views with the
updated kit. A third level with eight windows, ``seginus_dma_w8``, will be
handed over later (see Eight-window derivative). This page gives what you
need to place and connect a copy. The ports, formats and registers are in
*Seginus-dma interface*, and the floorplan and budgets are derived in
*Seginus-dma specification*.

Block view
----------

The block is a rectangle of 197.424 x 255.420 um in both databases (run
``route-k4``). ``make views`` writes the hand-off views of each level into
``build/seginus_dma/views`` and ``build/seginus_dma_eco/views``: the GDS, the
abstract (LEF), the netlist, the parasitics (SPEF) and a timing model
(Liberty) for SS and for FF, the constraints of both modes, and the pin order
by edge (``seginus_dma.pins.txt``), which is the pin order handed over. The
ECO level's parasitics and timing models are extracted with the updated
rules. Each corner's views are written in a session of their own, and the
timing models from constraints without port drivers. The models leave out
the crossings' ``-to`` exceptions, so they are slightly tighter than the
block.

The ECO keeps every pin, its shape and its order, so both levels have the
same pin order. No pin moved in the closure of the frozen design either: the
outline, the macros and the pins are those fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Faces
   * - West
     - ``in_*``
     - the host ingress
   * - East
     - ``pe_*``, ``ae_*``, ``pa_*``, ``aa_*``, ``link_up``
     - the crossbar
   * - South
     - AHB-Lite ``h*``, ``irq``, scan pins, ``clk``, ``rst_n``, ``hclk``,
       ``hresetn``
     - the fabric and the test controller

Signals use M1 to M7 inside the block. The block's power grid has straps on
M8 and M9, so you reach its supplies on M9 and route over it only above M9.

Clocks
------

``clk`` and ``hclk`` enter at the south edge. The port budgets count from
the mean clock arrival at the block's registers, so the insertion delay below
is the latency that the top must balance against. The figures are from the
own port-register check at SS with each level's sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Port registers, min to max
     - Mean of all registers
     - Skew at port registers
   * - ``clk``
     - ``seginus_dma``
     - 282.8 to 321.4 ps
     - 302.1 ps
     - 19.3 ps
   * - ``hclk``
     - ``seginus_dma``
     - 165.1 to 176.1 ps
     - 169.3 ps
     - 6.9 ps
   * - ``clk``
     - ``seginus_dma_eco``
     - 288.5 to 329.4 ps
     - 308.1 ps
     - 21.3 ps
   * - ``hclk``
     - ``seginus_dma_eco``
     - 168.1 to 179.7 ps
     - 172.3 ps
     - 7.3 ps

``clk`` and ``hclk`` are asynchronous, and every crossing between them is
inside the block. The block meets its port budgets against its own clock
arrival: input delays of 355 ps on the west edge and 445 ps on the east
edge, output delays of 400 ps on the east edge, and 1.1 ns in and out on the
AHB pins, ``irq`` and ``hresetn``. Every port is registered inside the
block, so no path runs from an input to an output.

Resets
------

Each reset is synchronized inside the block. Hold each reset low for its
minimum length with both clocks running: ``rst_n`` for 16 ``clk`` cycles and
4 ``hclk`` cycles, whichever is longer, and ``hresetn`` for 8 ``hclk`` cycles
and 16 ``clk`` cycles, whichever is longer (*Seginus-dma interface*, section
Resets).

The acknowledgment path relies on the reset generation. The crossbar must
return the ``generation`` field of each egress header (bits 124:121) in the
acknowledgments of that line (bits 43:40). Before a reset of both domains,
and before a core reset that follows a fabric reset while ``CORE_READY``
still reads 0, it must drain or discard the acknowledgments of the lines
sent earlier, because the generation then restarts (*Seginus-dma interface*,
section Reset generation).

Test
----

In scan shift, drive ``test_mode`` and ``scan_en`` high and both clocks at up
to 100 MHz. Each ``scan_in[i]`` feeds one chain that ends at ``scan_out[i]``.
The chains of ports 0 to 14 are on ``clk`` and the chain of port 15 is on
``hclk``, at every level. Every flop of the
block is an ``SDFH`` with only a ``QN`` output, so a chain inverts the data
once per flop. The chain report of the layout flow
(``build/seginus_dma/reports/scan_chains.rpt``) gives each chain's clock,
length and parity. The ECO changes no chain.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells, full load
     - Standard cells, idle
     - With the SRAMs, full load (estimate)
     - With the SRAMs, idle (estimate)
   * - ``seginus_dma``
     - 29.54 mW (sign-off), 29.329 mW (own check)
     - 2.008 mW (own check)
     - 93.4 mW
     - 4.59 mW
   * - ``seginus_dma_eco``
     - 30.11 mW (sign-off), 29.909 mW (own check)
     - 1.935 mW (own check)
     - 94.0 mW
     - 4.51 mW

Full load is the bench's sustained workload (577 to 6406 ns) and idle its run
with links up, clocks running and no writes, both at SS (0.63 V, 100 C) with
the level's sign-off parasitics. The SRAMs are counted at the specification's
3 mW per ``fakeram_256x64`` and 5 mW per ``fakeram_256x128`` at full rate,
64 mW in all. While idle, the SRAM clocks are gated and the chip enables are
off, so the SRAMs draw only the leakage of the kit's view, 128.9 µW each and
2.578 mW in all, which the own check reads in the idle run of both levels
(``whole-7``, ``whole-eco-4``). They rest on a typical-only SRAM model and
are estimates. Sign-off's own total (160.07 mW for ``seginus_dma``) adds those 64 mW to the
66.5 mW that the kit's SRAM view already gives, so it counts the SRAMs twice,
and its IR drop is pessimistic by the same current.

The block's static drop was analyzed with 20 bumps per rail on its M9
straps, on a 50 um pitch with the VSS bumps half a pitch from the VDD bumps:
VDD 1.75% and VSS 1.94% on the frozen level, VDD 1.76% and VSS 2.02% on the ECO level.
Place the top's bumps on the same sites (``power`` sources in the sign-off
configuration), or give the block's drop its share of the 3% limit again for
other sites.

What the ECO changed
--------------------

The kit update bans SLVT cells of four or more inputs, the two smallest SLVT
inverters and buffers and the smallest clock gate of every Vt, and raises
wire capacitance by 10% on M1 to M4 and 6% on M5 to M7. The ECO swapped the
883 banned instances for the same cells in LVT, repaired setup and hold under
the updated RC, and routed the changed nets again: 20 cells added (3 setup
buffers, 6 hold cells, 11 for slew and load limits) and 1,705 resized (883
banned, 786 for setup, 2 for hold, 34 for limits); none moved. The outline,
pins, macros, power grid, logic and clock tree are the frozen database's.
``make eco`` writes the whole list to
``build/seginus_dma_eco/reports/changed_instances.rpt``.

Not signed off
--------------

Both levels give SIGNOFF PASS in a whole sign-off run, ``seginus_dma`` in
``whole-7`` and ``seginus_dma_eco`` in ``whole-eco-4``. These are not signed
off:

- The SRAM power and the totals that include it: the kit's SRAM view is
  typical-only, and the specification's per-macro figures are estimates.
- The timing models and abstracts as views: sign-off judges the block's
  layout, not its Liberty against the layout, nor whether the top's budgets
  match the block's. The models are written one corner a session from
  constraints without port drivers, as the Block view section says.
- The bench leaves one of 30 mutants alive on each level; it is listed as a
  weakness in *Design review*, finding R22: a window clock gate's test
  enable held at 1 changes no register that the bench can see.

Eight-window derivative
-----------------------

``seginus_dma_w8`` is the same block built with ``WINDOWS`` = 8, so that up
to eight destination hosts can hold writes in flight at once. It is a level
of its own, laid out on the updated kit from synthesis on, and needs no
ECO. It has not been signed off yet, and the base levels above do not change
with it.

What changes for you:

- ``link_up`` is ``link_up[7:0]`` on the east edge, one bit per window, so the
  east edge has 1,424 pins against the base's 1,419. Every other port is as
  in the base.
- The crossbar and software use windows 0 to 7. Window fields of 8 to 15 in a
  write or an acknowledgment are dropped (*Seginus-dma interface*, section
  Eight windows). ``ID`` reads 0x5E610108, and the offsets of the eight
  windows are at 0x100 to 0x13C.
- The outline is larger and has its own pin positions, although the pins
  keep the base's order on each edge. The die is 216.486 x 280.800 um
  (60,789 um²) with a core of 212.166 x 276.480 um, frozen with the
  derivative's RTL (run ``route-w8a``). ``make w8-finish`` writes the pin
  order with the layout.
- With several windows failing over at one edge, the first replayed line of
  the k-th window served can come up to k - 1 cycles after the 14-cycle
  bound (*Seginus-dma interface*, section Failover).

What stays as in the base: the clocks (``clk`` at 1.125 GHz, ``hclk`` at
400 MHz, asynchronous), the port budgets, the modes ``func`` and ``shift``,
the resets and their minimum lengths, the reset generation, the 16 scan
chains of ``SDFH`` flops, the layers (signals on M1 to M7, supplies on M8 and
M9) and the bump pattern on a 50 um pitch per rail.

The views to be handed over with its release are those of the base levels: the GDS, the abstract
(LEF), the netlist, the parasitics (SPEF) and a timing model (Liberty) for SS
and for FF, the constraints of both modes and the pin order by edge. Its
parasitics and timing models are extracted with the updated rules, so use
them with the updated kit. Its insertion delays, power and IR drop are
measured in its own sign-off and are not given here.
