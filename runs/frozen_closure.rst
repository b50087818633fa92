Closure of the frozen design
============================

Runs ``route-h1`` to ``route-h6``, the partial sign-off run ``partial-h2``,
the kit-update measurements ``measure-g1`` and ``measure-h6``, and the whole
sign-off run ``whole-4``. Each layout run is the whole flow from synthesis,
about five minutes at eight threads, on the outline and macro places frozen
at RTL freeze. ``route-h6`` is the frozen database as it now stands.

Hold and port buffers
---------------------

``make hold-breakdown`` walks back from every endpoint through the hold
repair's cells and sorts them by the pin that they pad, with the delay that
each chain adds at FF (the hold that its endpoint needed). The figures below
use the flow's own extraction of each routed design.

.. list-table::
   :header-rows: 1

   * - Class
     - Ends, ``route-g1``
     - Cells, ``route-g1``
     - Median pad (ps)
     - Ends, ``route-h6``
     - Cells, ``route-h6``
     - Median pad (ps)
   * - SRAM write data
     - 805
     - 4,716
     - 93.0
     - 430
     - 501
     - 40.6
   * - SRAM address, enables
     - 71
     - 175
     - 53 to 118
     - 18
     - 18
     - 38.5 to 54.5
   * - Scan inputs (``shift``)
     - 4,264
     - 6,058
     - 18.5
     - 4,847
     - 7,256
     - 18.5
   * - Functional flops
     - 1,428
     - 2,345
     - 21.1
     - 1,479
     - 2,547
     - 36.4
   * - Other logic pins
     - 1,094
     - 2,260
     - 36.9
     - 439
     - 398
     - 25.0
   * - Port buffers (in, out)
     - n/a
     - 718, 1,336
     - n/a
     - n/a
     - 731, 1,336
     - n/a
   * - Hold cells, all
     -
     - 15,554
     - 1,303 um²
     -
     - 10,721
     - 681 um²

The SRAMs were the cause of the largest class. Their clock groups arrived 10
to 190 ps after the register mean in ``route-g1``, because each group buffer
stood beside its feeding driver and drove the 25 fF clock pins at the end of
a wire of up to 180 um of M5. With the SRAMs' 50 ps hold time against a clock
to output of about 20 ps at FF, and a repair margin of 50 ps at the SRAM
pins, each write data bit took five to nine buffers. Each group now has a
second buffer at its pins, the feeding net is chosen by timing the first
candidate and shifting every estimate by its error, and the repair margin at
the SRAM pins is 20 ps, since ``whole-3`` showed 52 ps of hold to spare at
every SRAM pin. The groups then arrive at 291 to 337 ps against a register
mean of 312 ps (``route-h2``). The target of 90 ps ahead of the mean is not
reached, because the replay unit's root gate already gives 185 ps.

Hold repair now uses the HB delay cells in RVT and LVT, which give about 1.6
times the delay of a ``BUFx2`` for their area. Left free for every repair,
they became port buffers and setup buffers, and one output path lost 15 ps to
an ``HB1xp67`` port buffer (``route-h1``), so they are freed for hold repair
alone.

The scan inputs are now the largest class. Their chains were stitched by
place, and the padded ends have a median clock skew of +1.6 ps, so neither
stitching by leaf nor ordering from later to earlier arrival would lift
them: at zero skew a scan input has about 9 ps of hold, under the flow's
10 ps margin. Timed on the routed design with their delay cells taken away,
a quarter of them would miss hold and three quarters would meet it with less
than the margin, because the cells that the setup repair speeds up at the
clock tree are slowed again by the threshold swap after routing. A hold margin
of 5 ps (``route-h5``) saved only 1,157 cells and cost the ready ports 7 ps
of setup, so the margin stays at 10 ps and the chains were not reordered.

Margin for the kit update
-------------------------

``measure-g1`` timed ``route-g1`` under the updated kit with every banned
instance swapped to its nearest allowed master and no repair (``make
eco-measure``). Setup at SS fell from +20.0 to -54.3 ps, of which -44.5 ps
comes from the swaps alone and -6.5 ps from the capacitance alone, and hold
at FF stayed at +9.0 ps. The paths from ``ae_ready`` lost 29.0 ps and those
from ``pe_ready`` 12.3 ps.

.. code-block:: text

   port      stock   updated   change   ends   negative after
   ae_ready  20.12   -8.88     -29.00   1379   9
   pe_ready  20.04    7.72     -12.32    811   0

A path from a port has no slack to borrow, where the ECO's repair can size
and buffer the others. The ready port drove both the load enable of the 640
output flops of its egress and the select of their next line. While the
register loads, that select equals the store's own state, so the select now
uses the registered count alone (an RTL change after freeze), and synthesis
gives 1,136 cells fewer. Every repair and the threshold swap time the ready
ports with 15 ps more input delay than the constraints give, and read the
constraints again afterwards.

``measure-h6`` timed ``route-h6`` under the updated kit in the same way:

.. code-block:: text

   port      stock   updated   change   ends   negative after
   ae_ready  28.30   21.65     -6.65    747    0
   pe_ready  39.23   31.26     -7.97    180    0

The update leaves the ready paths above zero with no repair, so the frozen
design keeps the margin that the ECO needs there. The other paths fall from
+21.1 to -82.2 ps (TNS -13,386 ps over 468 ends). The swaps of 863 banned
instances alone give -73.4 ps, nearly all through four-input SLVT cells in
the control unit, and the capacitance alone -0.8 ps. These paths are the
ECO's repair.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Result
   * - ``route-h1``
     - HB cells free for every repair
     - +5.3
     - +9.6
     - 92,071
     - Port buffers became ``HB1xp67``; not kept
   * - ``route-h2``
     - HB cells for hold alone, two buffers a SRAM group, SRAM margin 20 ps
     - +19.6
     - +9.7
     - 91,165
     - Kept
   * - ``partial-h2``
     - Sign-off without function, on ``route-h2``
     - +17.3
     - +9.0
     - 91,145
     - 21 checks pass
   * - ``route-h3``
     - Next line selected by the store's state
     - +20.1
     - +8.8
     - 88,692
     - Kept
   * - ``route-h4``
     - Ready ports repaired with 15 ps more
     - +20.1
     - +9.0
     - 89,107
     - ``ae_ready`` +28.3, ``pe_ready`` +39.2 ps
   * - ``route-h5``
     - Hold margin 5 ps, threshold swap guard
     - +21.0
     - +8.8
     - 87,950
     - ``ae_ready`` +22.4 ps; not kept
   * - ``route-h6``
     - Hold margin 10 ps, threshold swap guard
     - +21.1
     - +9.0
     - 89,107
     - The frozen database

Slack is the flow's own, after the threshold swap. ``route-h5``'s threshold
swap first stopped at its own check (setup 22.4 to 19.3 ps, under the 20 ps
margin), because the swaps of one round added up on a shared path. A cell is
now put back when it keeps less than the margin and 1 ps.

Sign-off of ``route-h6``
------------------------

``whole-4`` is ``signoff run signoff/seginus_dma.toml --record -j 8`` on
``route-h6`` at commit 7111719. It took 48 minutes, of which the gate-level
runs took 43 (the ``ecc_count`` run of 525,000 lines is most of it).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 686 s
   PASS  ir           2 of 2 items passed, 2292 s
   PASS  gatesim      24 of 24 items passed, 2555 s
   PASS  mutants      2 of 2 items passed, 2747 s
   SIGNOFF PASS seginus_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``whole-3`` (``route-g1``)
     - ``whole-4`` (``route-h6``)
   * - Setup WNS at SS, both modes
     - +17.4 ps
     - +19.4 ps
   * - Setup from ``ae_ready``, ``pe_ready``
     - +17.4, +17.5 ps
     - +29.3, +45.9 ps
   * - Hold WNS at FF, both modes
     - +8.4 ps
     - +9.0 ps
   * - Placed cells
     - 96,747
     - 89,087
   * - Cell area
     - 16,978 um²
     - 16,098 um²
   * - Synthesized cells
     - 70,515
     - 69,359
   * - IR drop, VDD and VSS
     - 1.75%, 2.21%
     - 1.54%, 1.70%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - Power (sign-off)
     - 158.24 mW over the whole run
     - 158.94 mW over 577 to 6406 ns

The own checks on ``route-h6`` with the parasitics of ``whole-4`` all pass:
scan shift through 16 of 16 chains, no unknown control output after reset
on the RTL and the routed netlist, SLVT 3.4% (3,009 of 89,087 cells), idle
power 6.88% of full load (idle 1.940 mW, full 28.199 mW of standard cells),
and skew at port registers 21.1 ps for ``clk`` (insertion delay 292.9 to
333.1 ps at port registers, mean of all registers 314.1 ps) and 4.8 ps for
``hclk`` (158.0 to 165.2 ps). The own check's full-load figure lies 0.9%
under sign-off's standard cells (28.46 mW), now that both take the same
window. Sign-off's SRAM figure of 130.48 mW is the kit view's own 66.48 mW
and the specification's 64 mW added to it (*Power figures*), and is an
estimate on a typical-only SRAM model.

Not done: the scan chains were not reordered (see above), and ``route-h5``'s
hold margin of 5 ps was not taken to sign-off.
