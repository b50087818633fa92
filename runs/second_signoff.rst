Second whole sign-off run
=========================

Run ``whole-2``: ``signoff run signoff/seginus_dma.toml -j 8`` on the routed
design of ``route-g1`` (commit 767abb2 for the layout, with the bench and
configuration of d17b696), 42 minutes. It follows the layout closure of
*Layout closure after the first whole run* and the RTL changes of this round: the reset
generation, root gates for the free maps and the counters, and the egress
ready paths.

.. code-block:: text

   PASS  lock, size, structure, placement, design, crossings, grid, coverage
   PASS  equiv, bench, lvs, macros, parasitics, electrical, slack, corners
   PASS  rtl, power, ir, routing, gatesim, drc, mutants, exceptions
   PASS  constrained, clocks, sdc, goals
   OPEN  record       0 of 1    runs/signoff.csv has no row for seginus_dma
   SIGNOFF OPEN seginus_dma (not signed off): 28 passed; open: record

The layout ``route-g1`` came after one failed flow run of the generation RTL,
``route-g0`` (commit a07602c), which missed setup at SS by 7.2 ps on
``ae_ready`` into the enable of the alternate egress root gate and by 6.6 ps
on ``ae_ready`` through the buffer count into ``ae_room``. The gates now stay
open while a line is offered, and ``ae_room`` selects between counts formed
ahead of the port (commit d71ae50). ``route-g1`` then read +20.0 ps setup and
+9.0 ps hold in the flow, with no overflow and no router violation.

Every miss of ``whole-1`` is gone. The record check needs a run with
``--record``. That run, ``whole-3`` (commit be1d196, 46 minutes), gave the
same figures and ends:

.. code-block:: text

   SIGNOFF PASS seginus_dma: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The floorplan then had its core fixed at the size of this layout, and the
flow rebuilt ``route-g1`` bit for bit (same DEF and netlist checksums).

.. list-table::
   :header-rows: 1

   * - Check
     - ``whole-1``
     - ``whole-2``
   * - Setup WNS, SS, ``clk``
     - +12.5 ps
     - +17.4 ps
   * - Hold WNS, FF, ``clk``
     - +5.6 ps
     - +8.4 ps
   * - Scan enable slew
     - 39 pins over 320 ps, worst 408 ps
     - none over
   * - Replay buffer root gate load
     - 102.8 fF against 92.16 fF
     - none over
   * - Port skew, ``clk``
     - 49.9 ps against 44.4 ps
     - passes (own check 17.5 ps)
   * - IR drop, VDD and VSS
     - 4.05% and 3.38%, fed along the M9 pins
     - 1.75% and 2.21%, fed at 20 bumps per rail
   * - Unread inputs, crossings
     - 69 unlisted, 603 unlisted
     - all listed
   * - Mutants
     - 24 of 30, 20 of 20 in control
     - 26 of 30, 19 of 20 in control
   * - Power (sign-off power check)
     - 158 mW
     - 158.24 mW

The worst setup paths at SS all start at ``ae_ready``, which enables the 640
output flops of the alternate egress through a buffer tree, with 445 ps of
the 888 ps period spent outside the block:

.. code-block:: text

   17.4  ae_ready -> u_alternate.ae_data[110]
   17.4  ae_ready -> u_alternate.ae_data[71]
   17.8  ae_ready -> u_alternate.ae_data[103]
   18.6  ae_ready -> u_alternate.ae_data[133]

That leaves 2.6 ps less than the 20 ps planned for the kit-update ECO (pending
as ``setup_margin_eco``). The flow's own extraction read +20.0 ps on the same
layout. A skid register behind each egress ready would take the port off
these enables; it is not built.

The surviving mutants are: a free-map compare stuck at 1, which leaks lines
but cannot exhaust a bank with three windows in a short run; bank 1's enable
stuck at 1 while idle; a window clock gate's test enable stuck at 1; bit 182
of the held status (``ECC_CORRECTED`` bit 22), which needs millions of
corrections; and, in control logic, the reset value of the flag that marks a
core reset for the generation.

Own checks on ``route-g1`` (``make own-checks``, with the slow corner's
parasitics of ``whole-2``) all pass: scan shift 16 of 16 chains, no unknown
control output after reset on the RTL and the netlist, SLVT 5.7%, idle power
7.68% of full load (idle 2.418 mW, full 31.476 mW), port skew 17.5 ps on
``clk`` and 4.2 ps on ``hclk``.
