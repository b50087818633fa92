Integration notes
=================

Seginus-dma is placed once per host-facing x16 port of the switch, eight
times in all. Each copy is the same hardened block, ``seginus_dma``, built
with ``WINDOWS`` = 3. This page gives what you need to place and connect a
copy. The ports, formats and registers are in *Seginus-dma interface*, and the
floorplan and budgets are derived in *Seginus-dma specification*.

Block view
----------

The block is a rectangle of 197.424 x 255.420 um (run ``route-g1``). Its pins are
placed by interface. ``make views`` writes the hand-off views into
``build/seginus_dma/views``: the GDS, the abstract (LEF), the netlist, the
parasitics (SPEF) and a timing model (Liberty) for SS and for FF, the
constraints of both modes, and the pin order by edge
(``seginus_dma.pins.txt``), which is the pin order handed over. Each corner's
views are written in a session of their own, and the timing models from
constraints without port drivers. The models leave out the crossings'
``-to`` exceptions, so they are slightly tighter than the block.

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

Clocks and resets
-----------------

``clk`` enters at the middle of the south edge. Its port budgets count from
the mean clock arrival at the port registers, so the latency that the block
reports is the one to balance against at the top. ``clk`` and ``hclk`` are
asynchronous and every crossing between them is inside the block. Each reset
is synchronized inside the block. Hold each reset for its minimum length
(*Seginus-dma interface*, section Resets) with both clocks running.

The crossbar must return the ``generation`` field of each egress header in
the acknowledgments of that line. Before a reset of both domains, and before
a core reset that follows a fabric reset while ``CORE_READY`` still reads 0,
it must drain or discard the acknowledgments of the lines sent earlier
(*Seginus-dma interface*, section Reset generation).

Timing budgets
--------------

The block meets the port budgets of the specification against its own clock
arrival: input delays of 355 ps on the west edge and 445 ps on the east edge,
output delays of 400 ps on the east edge, and 1.1 ns in and out on the AHB
pins. Every port is registered inside the block, so no path runs from an
input to an output.

Test
----

In scan shift, drive ``test_mode`` and ``scan_en`` high and both clocks at up
to 100 MHz. Each ``scan_in[i]`` feeds one chain that ends at ``scan_out[i]``.
Fifteen chains are on ``clk`` and one is on ``hclk``. Every flop of the
block is an ``SDFH`` with only a ``QN`` output, so a chain inverts the data
once per flop. The chain report of the layout flow
(``build/seginus_dma/reports/scan_chains.rpt``) gives each chain's clock,
length and parity.

Power
-----

The SRAMs take 3 mW per ``fakeram_256x64`` and 5 mW per ``fakeram_256x128``
at full rate, 64 mW in all. The block's static drop was analyzed with 20
bumps per rail on its M9 straps, on a 50 um pitch with the VSS bumps half a
pitch from the VDD bumps. Place the top's bumps on the same sites
(``power`` sources in the sign-off configuration), or give the block's drop
its share of the 3% limit again for other sites.
