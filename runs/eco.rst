Kit-update ECO
==============

Runs ``kit-update``, ``measure-h6``, ``eco-h6`` and the whole sign-off run
``whole-eco-1``. The ECO starts from the signed-off frozen database of
``route-h6`` (``whole-4``), and ``make eco`` builds it from there, GDS and
changed-instance report included, in about four minutes at four threads.

The updated kit
---------------

``make kit-update`` derives the update from the installed kit into
``build/kit_update``: 103 banned masters (96 SLVT cells of four or more
inputs, ``INVxp33`` and ``INVxp67`` and ``BUFx2`` and ``BUFx3`` in SLVT, and
``ICGx1`` in every Vt), the swap table, the extraction rules with 3,050
capacitance values scaled in 210 tables, and the layer RC. ``make check-rc``
passes on the updated rules and fails on the stock ones:

.. code-block:: text

   kit-update: rules: 3050 capacitance values scaled in tables M1 19 x1.10, M2 26 x1.10, M3 31 x1.10,
               M4 34 x1.10, M5 35 x1.06, M6 34 x1.06, M7 31 x1.06; 55 resistance tables copied
   check-rc (stock rules given as updated): all 10 nets at 1.0000, FAIL 10 of the checks above

The stage
---------

``eco/eco.tcl`` reads a copy of the frozen database with the updated layer
RC, adds every banned master to the cells that no repair may use, swaps the
863 banned instances for their allowed masters and times the result with the
updated rules: setup -82.2 ps (TNS -13,386 ps) at SS and hold +9.2 ps at FF,
as ``measure-h6`` had found. It then repairs setup at SS and hold at FF
under the updated extraction with the clock tree held, routes the 12,469
nets whose pins changed or moved again, fills the rows and writes the level's
database, DEF, netlist and GDS. One round was enough: setup +9.2 ps and hold
+10.1 ps in the flow's extraction, 0 router violations and 0 antenna
violations. Outline, pins, macros, rows and the power grid are the frozen
database's (``make eco-checks``).

``make eco-changes`` compares the two DEFs instance by instance. Its counts,
and a few lines of the list:

.. code-block:: text

   kind     banned  setup  hold  limits  legalization  total
   added         0   1546     3       7             0   1556
   removed       0      0     0       0             0      0
   resized     863   4954     0      22             0   5839
   moved         0      0     0       0            31     31
   total       863   6500     3      29            31   7426

   resized  banned        _072322_   AND4x1_ASAP7_75t_SL  AND4x1_ASAP7_75t_L  (12.312 97.200) N
   resized  setup         _070943_   XNOR2x2_ASAP7_75t_R  XNOR2x1_ASAP7_75t_L (93.258 93.690) S
   added    hold          hold26459  -                    HB1xp67_ASAP7_75t_R (189.864 162.270) FS
   moved    legalization  _076054_   INVx1_ASAP7_75t_R    INVx1_ASAP7_75t_R   (185.544 168.210) FS to (185.598 168.210) FS

Where the update hurt
---------------------

The swaps cost far more than the capacitance. With the capacitance alone,
``route-h6`` loses 21.8 ps of setup (to -0.8 ps); with the swaps alone, 94.5
ps (to -73.4 ps). Nets driven by a swapped cell gain 10.3 ps of stage delay
on average, the others 1.2 ps. The worst paths after the swaps run through
the four- to eight-input SLVT cells of the control unit's slot update and
watermark logic, which synthesis and repair had put in SLVT for speed.

By wire delay alone, the nets that the capacitance hurt most are long
unrepeated nets of 45 to 55 fF (about 150 to 200 um) driven by ``INVx3`` and
``INVx4``, most of their length on M3 with the rest on M5 and M7, which gain
12 to 16 ps on stages of 250 to 300 ps, and the SRAM read nets
(``fakeram_256x64`` ``rd_out``, 35 to 45 fF, mostly M3), which gain 11 to
16 ps. Their capacitance rose by 1.07 to 1.09, the mix of their layers'
factors. The wire-tier view of "Optimal n-tier multilevel interconnect
architectures for gigascale integration (GSI)" (section IV) predicts this
kind: a long wire on a lower, thinner tier without repeaters has a delay
that grows with its full RC product, so 10% more capacitance on M3 shows
nearly in full, while a repeated wire on an upper tier grows only with the
square root. The specification had named the long M2 to M4 nets without
repeaters and the SRAM pin hops; it had not named the SRAM read nets, which
also run mostly on M3 because the macro pins are on M4 and the capture
registers sit beside the macros.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, frozen kit (``whole-4``)
     - Frozen, updated kit, no ECO (``measure-h6``)
     - ECO (``whole-eco-1``)
   * - Setup WNS and TNS at SS, ``func``
     - +19.4 ps, 0
     - -82.2 ps, -13,386 ps (flow's timer)
     - +9.4 ps, 0
   * - Setup WNS at SS, ``shift``
     - +7,076 ps
     - +7,040 ps (flow's timer)
     - +7,063 ps
   * - Hold WNS at FF, both modes
     - +9.0 ps
     - +9.2 ps (flow's timer)
     - +9.4 ps
   * - Banned instances
     - 863
     - 863
     - 0
   * - Cells added, resized, moved
     - n/a
     - 0, 863, 0
     - 1,556, 5,839, 31
   * - SLVT share
     - 3.4%
     - 3.4%
     - 5.9% (5,316, own check)
   * - IR drop, VDD and VSS
     - 1.54%, 1.70%
     - not run
     - 1.55%, 1.71%
   * - Idle over full power (own check)
     - 6.88% (1.940 over 28.199 mW)
     - not run
     - 7.56% (2.228 over 29.488 mW)
   * - Routed cells and cell area
     - 89,087, 16,098 um²
     - 89,087, 16,098 um²
     - 90,643, 16,265 um²
   * - Router violations
     - 0
     - not routed again
     - 0
