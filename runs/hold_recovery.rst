Hold recovery
=============

Release 1.0's frozen design holds 10,721 hold cells, 12% of its 89,087
placed cells. This record measures where they come from on ``route-h6`` and
how far the flow's hold slack lies from sign-off's, before any layout
change, and then records the layout runs that recover them.

Measurement on ``route-h6``
---------------------------

Runs:

- ``slack-h6``: ``signoff run signoff/seginus_dma.toml --only slack -j 8``
  on ``route-h6`` as ``make finish`` rebuilds it at commit 3e870c6 (DEF MD5
  46c4ccd6..., the frozen database of release 1.0). It passed slack in 603 s
  (setup +19.4 ps, hold +9.0 ps, the figures of ``whole-4``) and left its
  parasitics, one SPEF for each corner.
- ``hold-h6``: ``make hold-measure`` at commit 1b32b49, with ``MEASURE_SPEF``
  set to ``slack-h6``'s FF parasitics. It runs the clock tree, global route
  and detailed route stages again from the flow's placed database, with
  every call of the timing repair traced: before a call it notes the hold
  slack of every pin as the repair sees it, after the call it lists the hold
  cells added with the ends that they pad. The traced stages rebuilt
  ``7_cts.odb``, ``8_groute.odb`` and ``9_route.odb`` bit for bit. It then
  times every end of the finished layout at FF alone, once with the flow's
  own extraction and once with sign-off's parasitics, in the same timer.

Slack before the repair
~~~~~~~~~~~~~~~~~~~~~~~

Each hold cell of the finished layout is counted once, at the end that it
pads with the least slack before the call that added it. The margin is the
call's: 10 ps for the hold repairs on the estimates, 0 ps for the repair on
the extracted routes, and 0 ps for the hold cells that the setup repair adds.
At the SRAM inputs the slack is as the repair saw it, with the 20 ps of
uncertainty that the flow adds there, so that the margin there is 30 ps.

.. code-block:: text

   class               met_margin  under_margin  missed_hold   total
     sram_wd                  318            96           87     501
     sram_addr                 15             1            0      16
     sram_we                    1             0            1       2
   SRAM pins                  334            97           88     519
     scan_input              3785          2524          993    7302
   scan inputs               3785          2524          993    7302
     flop_data               1382           271          940    2593
   functional flops          1382           271          940    2593
     logic                    193            29           55     277
     port                       1             0            0       1
   other pins                 194            29           55     278
   all                       5695          2921         2076   10692

   stage   call kind    margin  met_margin  under_margin  missed_hold
   cts        1 setup        -          12             0           58
   cts        2 hold        10         619          2144         1984
   cts        3 hold        10         432             0            2
   groute     1 setup        -         201             0           31
   groute     2 hold        10        2942           771            1
   groute     3 hold        10        1140             6            0
   droute     3 hold       0.0         349             0            0

   hold cells in the layout: 10721; traced: 10692; not traced: 29

5,695 of the 10,692 traced cells (53%) pad ends that already met the
margin, 2,921 pad ends under the margin that met hold, and 2,076 pad ends
that missed hold. The repair pads ends that meet its margin by default: its
second call after the clock tree found 2 ends under the margin and added 434
cells, and the repair on the extracted routes added 349 cells at a margin of
0 ps where no end missed. The 29 cells not traced were added at placement,
which the measurement does not run again.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

Hold at FF, end by end, as the second view minus the first (a negative
figure means that the second view is worse). ``groute_end`` and
``droute_end`` are the flow's own views at the end of those stages, both
corners loaded; ``final_extract`` and ``final_signoff`` time the finished
layout at FF alone with the flow's extraction and with sign-off's
parasitics. The columns after the first three take the ends under 30 ps in
the second view, with the first percentile.

.. code-block:: text

   == groute_end -> final_signoff
   class              ends   mean_ps  worst_ps   ends<30  mean_ps  worst_ps  p1_ps
   SRAM pins           1608     11.42    -27.19         1    -5.30     -5.30  -5.30
   scan inputs        26486      0.27    -15.28     20558    -0.14    -15.28  -5.29
   functional flops   28191      3.23    -30.07      2036    -0.41    -23.38 -14.39
   other pins          1336     16.79    -20.80        -        -         -      -
   == droute_end -> final_extract
   class              ends   mean_ps  worst_ps   ends<30  mean_ps  worst_ps  p1_ps
   SRAM pins           1608      1.79     -0.93        -        -         -      -
   scan inputs        26486      0.56     -6.82     19803     0.23     -6.82  -0.42
   functional flops   28191      3.85     -9.27      1756    -1.19     -9.27  -7.74
   other pins          1336     16.28     -6.03        -        -         -      -
   == final_extract -> final_signoff
   class              ends   mean_ps  worst_ps   ends<30  mean_ps  worst_ps  p1_ps
   SRAM pins           1608     -3.42    -14.44         1    -2.49     -2.49  -2.49
   scan inputs        26486     -0.78     -7.71     20558    -0.67     -7.71  -2.65
   functional flops   28191     -1.60    -12.93      2036    -1.40     -6.33  -4.98
   other pins          1336     -1.57     -9.26        -        -         -      -

The difference between the two extractions grows with the length of the
path, so it is smallest at the ends that hold repair leaves near its margin.
By the flow's own slack (``hold_trace_table.py bins``):

.. code-block:: text

   class              first_slack_ps     ends   mean_ps  p1_ps  worst_ps
   SRAM pins                 30 to 60      389     -3.40  -7.77     -7.92
   SRAM pins              60 and over     1219     -3.42  -9.48    -14.44
   scan inputs               under 10        2      0.20  -0.04     -0.04
   scan inputs               10 to 15      970     -0.45  -1.44     -2.00
   scan inputs               15 to 20     6647     -0.52  -1.63     -2.99
   scan inputs               20 to 30    12184     -0.71  -2.61     -7.71
   scan inputs               30 to 60     6661     -1.23  -4.47     -7.33
   scan inputs            60 and over       22     -2.20  -5.03     -5.03
   functional flops          10 to 15        7     -0.37  -0.84     -0.84
   functional flops          15 to 20      127     -1.63  -4.09     -4.96
   functional flops          20 to 30     1622     -1.19  -4.69     -6.02
   functional flops          30 to 60    15005     -1.28  -4.26     -9.60
   functional flops       60 and over    11430     -2.08  -6.96    -12.93
   other pins                30 to 60      222      0.51  -1.24     -1.37
   other pins             60 and over     1114     -1.98  -7.47     -9.26

Findings:

- The exact extraction of the routed design is within 3 ps of sign-off's
  parasitics at every scan input and register end under 20 ps, and within
  6 ps at those under 30 ps. Sign-off's 8 ps of hold uncertainty is already
  in the constraints, so the repair on the extracted routes needs about 6 ps
  where the flow used 10 ps on the estimates.
- The global-route estimate is looser: up to 15 ps optimistic at scan
  inputs and 23 ps at register ends under 30 ps, and 27 ps at SRAM inputs,
  which keep their wider margin.
- From the end of detailed routing to the finished layout, the register
  ends driven from the core's input ports (ingress data, acknowledgments,
  link state and the clock gates that they enable) lose 7 to 9 ps, and they
  are the worst of the functional flops in that comparison. The threshold
  swap is not the cause: scan inputs gain 0.56 ps on average. The port
  delays count from a register whose clock arrives near the mean; with both
  corners loaded the flow picks that register over both, and on this layout
  its clock arrived 7.7 ps later at FF than that of the register which the
  constraints pick at FF alone, as sign-off times. The flow therefore saw
  hold from the input ports about 8 ps better than sign-off does.
- Of the 7,302 scan-input cells, 3,785 padded ends that already met the
  margin and 2,524 padded ends under the margin that met hold; 993 padded
  ends that missed hold on the estimates. Their chains stitch neighbouring
  flops, and at zero skew a scan input has about 9 ps (*Closure of the
  frozen design*), just under the 10 ps margin.

Layout runs
-----------

Each run is the whole flow from synthesis on the frozen outline, macro
places, pins, power grid and clock tree plan; ``slack-*`` runs are ``signoff
run --only slack`` on the run's layout. Slack in the flow columns is the
flow's own final report.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup, hold (ps)
     - Hold cells, placed cells
     - Sign-off slack only
     - Result
   * - ``route-h6``
     - Release 1.0
     - +21.1, +9.0
     - 10,721, 89,087
     - ``slack-h6``: +19.4, +9.0
     - The starting point
   * - ``route-i1``
     - Every hold repair pads only the ends under its margin: 5 ps on the
       estimates, 6 ps on the exact extraction; SRAM inputs 20 and 10 ps
       more; the input ports' minimum delay lowered by 8 ps for the repairs
     - +12.3, +5.9
     - 4,616, 82,907
     - ``slack-i1``: setup -3.1 ps on one path, hold +3.0 ps
     - Not kept
   * - ``route-i2``
     - As ``route-i1``, with the ports' lowered delay only around the hold
       repairs, and the threshold swap and the final report on the
       parasitics of sign-off's extractor
     - +21.4, +2.3
     - 4,475, 82,779
     - ``slack-i2``: PASS, setup +18.3 ps, hold +2.3 ps
     - The new frozen database
   * - ``route-i3``
     - As ``route-i2``, with 25 ps more input delay on the ready ports for
       the repairs instead of 15
     - stopped in detailed routing
     - n/a
     - n/a
     - Not kept

``route-i1`` halved the hold cells, and its hold at sign-off came out 3 ps
above zero, as the measurement predicted for a routed margin of 6 ps. It
failed on setup in two ways:

- One path, ``capture_check[0]`` to ``syndrome[0]`` in the alternate
  decoder, had +24.3 ps in the flow and -3.1 ps at sign-off. Its arrival was
  29 ps later with sign-off's parasitics, two of its nets carrying a fifth
  more capacitance. The flow's own extraction gave +24.3 ps with or without
  the via resistances and coupling list; OpenROAD's extractor on the same
  DEF, with the kit's via resistances, gave -3.0 ps, as sign-off. The
  threshold swap had moved the path's cells to RVT on the flow's figure.
  The new ``extract`` stage writes the routed layout's parasitics with
  OpenROAD's extractor, and the threshold swap and the final report time
  with them.
- The ready ports kept 12 to 13 ps where ``route-h6`` kept 28 ps: the setup
  repair after global routing stopped 10 ps short on ``ae_ready`` to a clock
  gate enable, whose path came out with eight cells and 195 ps where
  ``route-h6`` has six and 181 ps. The ports' lowered minimum delay was in
  force during the setup repair too, whose own hold steps then saw the
  ingress port paths miss by 29 ps and padded them. In ``route-i2`` it
  applies to the hold repairs alone, and the repair after global routing
  ends 0.2 ps short of its aim on the ready ports instead of 10 ps.

``route-i2`` ran twice: the first threshold swap stopped at its own check
(setup 35.4 to 14.9 ps), because reading the constraints again after the
swap picked the port delays' reference register anew, from clock arrivals
that the swapped flops' pins had moved, and port paths moved by 5 ps. The
swap now restores the ready ports' input delay without reading the
constraints.

``route-i3`` asked 25 ps more on the ready ports to win back the margin of
``route-h6`` for the kit update. The setup repair after global routing then
ended 24 ps short on ``ae_ready`` in its own view (``route-i2``: 0.2 ps),
and setup after global routing fell from +11.2 to -0.5 ps, so the run was
stopped.

The frozen level, before and after
----------------------------------

``whole-5`` is ``signoff run signoff/seginus_dma.toml --record -j 8`` on
``route-i2`` at commit 25b9e70: SIGNOFF PASS, 28 passed, in 52 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 702 s
   PASS  ir           2 of 2 items passed, 2928 s
   PASS  mutants      2 of 2 items passed, 3138 s
   SIGNOFF PASS seginus_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ran on ``route-i2`` with ``whole-5``'s parasitics at commit
3e2356e (``make own-checks``): scan shift through 16 of 16 chains, no
unknown control output after reset on the RTL and the routed netlist, SLVT
3.2% (2,663 of 82,779 cells), idle power 6.81% of full load, and skew at
port registers 21.6 ps for ``clk`` (insertion delay 294.4 to 335.7 ps, mean
of all registers 315.9 ps) and 3.4 ps for ``hclk`` (161.8 to 167.8 ps).
Hold cells by class come from ``make hold-breakdown`` (the flow's
extraction), as in *Closure of the frozen design*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0: ``route-h6``, ``whole-4``
     - Release 1.1: ``route-i2``, ``whole-5``
   * - Hold cells: SRAM inputs
     - 519
     - 411
   * - Hold cells: scan inputs (``shift``)
     - 7,256
     - 2,584
   * - Hold cells: functional flops
     - 2,547
     - 1,177
   * - Hold cells: other logic pins
     - 398
     - 303
   * - Hold cells, all
     - 10,721 (681 um²)
     - 4,475 (335 um²)
   * - Port buffers (in, out)
     - 731, 1,336
     - 731, 1,336
   * - Placed cells
     - 89,087
     - 82,779
   * - Standard-cell area (sign-off)
     - 16,098 um²
     - 15,762 um²
   * - Setup WNS and TNS at SS, both modes
     - +19.4 ps, 0
     - +18.3 ps, 0
   * - Setup from ``ae_ready``, ``pe_ready`` at SS
     - +29.3, +45.9 ps
     - +27.4, +31.4 ps (``slack-i2``)
   * - Hold WNS at FF, both modes
     - +9.0 ps
     - +2.3 ps
   * - SLVT share
     - 3.4%
     - 3.2%
   * - Standard-cell leakage, full-load window (own check's analysis)
     - 0.630 mW
     - 0.598 mW
   * - Standard-cell power, idle and full load (own check)
     - 1.940 and 28.243 mW (6.87%)
     - 1.914 and 28.119 mW (6.81%)
   * - Power, sign-off (SRAMs estimated)
     - 158.94 mW
     - 158.81 mW
   * - IR drop, VDD and VSS
     - 1.54%, 1.70%
     - 1.78%, 1.71%
   * - Router violations
     - 0
     - 0

The ``route-h6`` power figures of the own check are those of its analysis
in the layout tool with ``slack-h6``'s parasitics (idle 1.940 mW, as
release 1.0's OpenROAD figure; full load 28.243 against 28.199 mW). The
sign-off figures of the ready ports come from ``slack-i2``, the same layout.

Hold cells fell by 58% and placed cells by 7.1%. The hold cells left are
mostly scan inputs (2,584) and functional flops (1,177): ends that missed
the routed margin of 6 ps on the exact extraction, or the 5 ps margin on the
global routes, where the estimate runs up to 15 ps optimistic. Hold at
sign-off fell from +9.0 to +2.3 ps, as planned: the margin now covers the
difference between the two extractions and nothing more. VDD drop rose from
1.54% to 1.78%, still under the 3% limit; its worst point in ``whole-5`` is
an SRAM clock buffer of bank 0 (``macro_clkbuf_111262``, 11.2 mV).

``flow_hold_place`` stays in ``signoff/pending``: the placement is that of
``route-h6``, so hold after placement with ideal clocks is still -9.4 ps.

The ECO on the new frozen database
----------------------------------

``eco-i2`` is ``make eco`` on ``route-i2`` at commit a564b9b, whose ECO
repairs hold on the frozen flow's routed margin of 6 ps, with the input
ports timed for hold as in the frozen flow. It took 143 s at four threads
and two rounds: setup +3.2 then +10.0 ps, hold +4.5 then +6.1 ps in the
flow's extraction, 0 router and 0 antenna violations. ``make eco-checks``
passes: none of the 103 banned masters among the ECO's instances, and the
macros, supply wires, vias and pin shapes equal to the frozen database's.
``whole-eco-2`` is ``signoff run signoff/seginus_dma_eco.toml --record -j 8``
at commit 62c1e70: SIGNOFF PASS, 29 passed (the frozen kinds ports, pins, pin order, outline, logic and clock tree with 0 changes), in 56 minutes. The frozen level's own checks on
the ECO database with ``whole-eco-2``'s parasitics (``make eco-own-checks``)
pass: scan shift 16 of 16 chains, four-state reset, SLVT 6.2% (5,211 of
84,277 cells), idle power 7.56% of full load, and port-register skew 23.2 ps
for ``clk`` (300.6 to 345.6 ps, mean 322.4 ps) and 4.0 ps for ``hclk``
(165.0 to 171.5 ps).

Changed instances (``build/seginus_dma_eco/reports/changed_instances.rpt``),
against release 1.0's ECO (``eco-h6``):

.. code-block:: text

   eco-i2
   kind     banned  setup  hold  limits  legalization  total
   added         0   1483    10       5             0   1498
   removed       0      0     0       0             0      0
   resized     745   5082     0      33             0   5860
   moved         0      0     0       0            66     66
   total       745   6565    10      38            66   7424

   eco-h6
   added         0   1546     3       7             0   1556
   resized     863   4954     0      22             0   5839
   moved         0      0     0       0            31     31
   total       863   6500     3      29            31   7426

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0: ``eco-h6``, ``whole-eco-1``
     - Release 1.1: ``eco-i2``, ``whole-eco-2``
   * - Hold cells (``make hold-breakdown`` on the ECO database)
     - 10,721 of the frozen level and 3 added; not broken down
     - 4,488: SRAM inputs 411, scan inputs 2,596, functional flops 1,178,
       other logic pins 303
   * - Port buffers (in, out)
     - 731, 1,336
     - 731, 1,336
   * - Placed cells
     - 90,643
     - 84,277
   * - Standard-cell area (sign-off)
     - 16,265 um²
     - 15,906 um²
   * - Setup WNS and TNS at SS, both modes
     - +9.4 ps, 0
     - +10.7 ps, 0
   * - Hold WNS at FF, both modes
     - +9.4 ps
     - +2.5 ps
   * - SLVT share
     - 5.9%
     - 6.2%
   * - Standard-cell leakage, full-load window (own check's analysis)
     - not recorded (analysis in OpenROAD)
     - 0.828 mW
   * - Standard-cell power, idle and full load (own check)
     - 2.228 and 29.488 mW (7.56%, OpenROAD)
     - 2.221 and 29.371 mW (7.56%)
   * - Power, sign-off (SRAMs estimated)
     - 160.42 mW
     - 160.26 mW
   * - IR drop, VDD and VSS
     - 1.55%, 1.71%
     - 1.79%, 1.72%
   * - Router violations
     - 0
     - 0

Kit-update measurement
----------------------

``measure-i2`` is ``make eco-measure`` on ``route-i2``: every banned
instance swapped to its allowed master, the updated RC, no repair, timed in
the flow's extraction.

.. code-block:: text

   port      stock_worst  updated_worst  delta  endpoints  updated_violating
   ae_ready  23.93        15.27          -8.66  747        0
   pe_ready  25.93        18.20          -7.73  180        0

``measure-h6`` had +28.30 to +21.65 ps and +39.23 to +31.26 ps. The ready
paths stay above zero with no repair, so the ECO needs no slack from a path
that starts at a port, and ``eco-i2`` closes them; but the recovered design
keeps 6.4 ps (``ae_ready``) and 13.1 ps (``pe_ready``) less in hand for the
update than ``route-h6`` did. The worst ready paths end at the enables of
the egress clock gates, whose setup time at SS is about 117 ps, and the
setup repair after global routing stops short of its aim on them.
``route-i3`` asked 25 ps instead of 15 ps more on those ports, and the
repair stopped further short (*Layout runs* above). This stays open.
