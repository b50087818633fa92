Runs
====

Every run that decided something is listed here, newest last. Slack is in
ps at the corner named in the record (setup at SS, hold at FF), with 5% OCV
and the specification's uncertainty. Overflow is the global router's
estimate after placement, in tracks. Area is standard cells and macros over
the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
   * - ``synth-w8``
     - 4fa8b01 with the release change of ae8fb75 in progress
     - Synthesis
     - (estimate) -3
     - n/a
     - n/a
     - n/a
     - n/a
     - 108,631
     - n/a
   * - ``place-w8``
     - 4fa8b01
     - Placement
     - -34.0
     - -8,099
     - -9.8 (ideal clocks)
     - 1,320
     - not routed
     - 108,887 (no taps)
     - 37,420 um², 65%
   * - ``synth-w4``, ``synth-w3``
     - ae8fb75, ``WINDOWS`` set in a copy
     - Synthesis
     - (estimate) met
     - n/a
     - n/a
     - n/a
     - n/a
     - 79,106 and 70,090
     - n/a
   * - ``place-w3``
     - ae8fb75 with ``WINDOWS`` = 3
     - Placement
     - +5.1
     - 0
     - -10.4 (ideal clocks)
     - 323
     - not routed
     - 71,695 (no taps)
     - 31,026 um², 64%

   * - ``route-w3a``
     - 3049bcd before the macro gap
     - Detailed route
     - +18.3 (sign-off slack check +22.3)
     - 0
     - +8.7 (sign-off +9.6)
     - 0
     - 8
     - 76,271 placed before trees
     - 32,325 um², 67%
   * - ``route-w3``
     - 3049bcd
     - Detailed route, GDS
     - +7.1
     - 0
     - +5.9
     - 0
     - 0
     - 94,464 (no taps or fill)
     - 32,490 um², 67%

   * - ``whole-1``
     - 3049bcd
     - Whole sign-off run on ``route-w3``
     - slack check passes
     - 0
     - passes
     - n/a
     - 0 (routing check)
     - 94,464
     - 32,490 um², 67%

   * - ``route-c2``
     - 3cceed3 with the layout changes in progress (M8 1.8/10.8, M9 1.8/10.0)
     - Detailed route, GDS
     - +20.1
     - 0
     - +9.7
     - 142
     - 0
     - 94,642 (no taps or fill)
     - 32,468 um², 67%
   * - ``ir-base``
     - 3049bcd layout (``route-w3``), bumps on the old grid
     - IR drop only: VDD 7.57%, VSS 11.02%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 94,464
     - 32,490 um², 67%
   * - ``route-c8``
     - 3cceed3 with the changes of *Layout closure after the first whole run*
     - Threshold swap, GDS
     - +16.1 (sign-off +18.2)
     - 0
     - +9.8 (sign-off +9.1)
     - 377
     - 0
     - 94,566 (no taps or fill)
     - 32,485 um², 67%
   * - ``partial-c8``
     - as ``route-c8``
     - electrical, clocks, ir, slack, routing, drc: all pass
     - +18.2
     - 0
     - +9.1
     - n/a
     - 0 (routing check), drc passes
     - 94,566
     - 32,485 um², 67%
   * - ``route-g0``
     - a07602c (reset generation, free-map and counter gates)
     - Threshold swap
     - -7.2
     - -13.8
     - +9.3
     - not kept
     - 0
     - not counted
     - n/a
   * - ``route-g1``
     - 767abb2
     - Threshold swap, GDS, views
     - +20.0
     - 0
     - +9.0
     - 1,159
     - 0
     - 96,747 (no taps or fill)
     - 32,667 um², 67%
   * - ``whole-2``
     - 767abb2 layout, bench of d17b696
     - Whole sign-off run on ``route-g1``: all pass but record
     - +17.4
     - 0
     - +8.4
     - n/a
     - 0 (routing check), drc passes
     - 96,747
     - 32,667 um², 67%

   * - ``whole-3``
     - be1d196
     - Whole sign-off run with ``--record`` on ``route-g1``: SIGNOFF PASS
     - +17.4
     - 0
     - +8.4
     - n/a
     - 0 (routing check), drc passes
     - 96,747
     - 32,667 um², 67%
   * - ``route-h1``
     - bd7d9f4 in progress (delay cells free for every repair)
     - Threshold swap
     - +5.3
     - 0
     - +9.6
     - not kept
     - 0
     - 92,071
     - not counted
   * - ``route-h2``
     - bd7d9f4
     - Threshold swap, GDS
     - +19.6
     - 0
     - +9.7
     - n/a
     - 0
     - 91,165
     - 31,957 um², 66%
   * - ``partial-h2``
     - bd7d9f4
     - Sign-off without the function group on ``route-h2``: 21 checks pass
     - +17.3
     - 0
     - +9.0
     - n/a
     - 0 (routing check), drc passes
     - 91,145
     - 31,717 um², 65%
   * - ``measure-g1``
     - ``route-g1`` under the updated kit, no repair
     - Timing only
     - -54.3
     - -4,518
     - +9.0
     - n/a
     - n/a
     - 96,767
     - n/a
   * - ``route-h3``
     - a31efa4
     - Threshold swap
     - +20.1
     - 0
     - +8.8
     - n/a
     - 0
     - 88,692
     - n/a
   * - ``route-h4``
     - 1969217
     - Threshold swap
     - +20.1
     - 0
     - +9.0
     - n/a
     - 0
     - 89,107
     - 31,787 um², 66%
   * - ``route-h5``
     - 1969217 with a hold margin of 5 ps and the swap guard
     - Threshold swap
     - +21.0
     - 0
     - +8.8
     - not kept
     - 0
     - 87,950
     - n/a
   * - ``route-h6``
     - 54fdd53
     - Threshold swap, GDS, views
     - +21.1
     - 0
     - +9.0
     - 1,223
     - 0
     - 89,107
     - 31,787 um², 66%
   * - ``measure-h6``
     - ``route-h6`` under the updated kit, no repair
     - Timing only
     - -82.2
     - -13,386
     - +9.2
     - n/a
     - n/a
     - 89,107
     - n/a
   * - ``whole-4``
     - 7111719
     - Whole sign-off run with ``--record`` on ``route-h6``: SIGNOFF PASS
     - +19.4
     - 0
     - +9.0
     - n/a
     - 0 (routing check), drc passes
     - 89,087
     - 31,547 um², 66%
   * - ``eco-h6``
     - 6de64fc, on ``route-h6`` under the updated kit
     - ECO: swaps, repair, routing of changed nets, fill, GDS
     - +9.2
     - 0
     - +10.1
     - n/a
     - 0
     - 90,643
     - 31,714 um²
   * - ``whole-eco-1``
     - cf3b146
     - Whole sign-off run of ``seginus_dma_eco`` with ``--record`` on ``eco-h6``: SIGNOFF PASS
     - +9.4
     - 0
     - +9.4
     - n/a
     - 0 (routing check), drc passes
     - 90,643
     - 31,714 um²
   * - ``release-1``
     - c3370e1
     - Release sign-off run of ``seginus_dma`` (``--release``) on ``route-h6`` rebuilt: SIGNOFF PASS
     - +19.4
     - 0
     - +9.0
     - n/a
     - 0 (routing check), drc passes
     - 89,087
     - 31,547 um², 66%
   * - ``release-eco-1``
     - a333044
     - Release sign-off run of ``seginus_dma_eco`` (``--release``) on ``eco-h6`` rebuilt: SIGNOFF PASS
     - +9.4
     - 0
     - +9.4
     - n/a
     - 0 (routing check), drc passes
     - 90,643
     - 31,714 um²
   * - ``signoff-1``
     - a333044, clean clone
     - ``make signoff``: both levels rebuilt, whole sign-off of each (SIGNOFF PASS, SIGNOFF PASS), own checks of each pass
     - +19.4, +9.4
     - 0
     - +9.0, +9.4
     - n/a
     - 0 (routing check), drc passes
     - 89,087, 90,643
     - as above
   * - ``slack-h6``
     - 3e870c6
     - Sign-off ``--only slack`` on ``route-h6`` rebuilt, for its parasitics: PASS
     - +19.4
     - 0
     - +9.0
     - n/a
     - not run
     - 89,087
     - as ``route-h6``
   * - ``hold-h6``
     - 1b32b49
     - ``make hold-measure`` on ``route-h6``: the traced stages rebuilt it bit for bit
     - +21.1 (flow)
     - 0
     - +9.0 (flow)
     - n/a
     - n/a
     - 89,087
     - as ``route-h6``
   * - ``route-i1``
     - 1b32b49 with the hold changes of a564b9b in progress
     - Finished layout: hold repairs of the ends under the margin
     - +12.3
     - 0
     - +5.9
     - 1,223
     - 0
     - 82,907
     - 31,455 um², 65%
   * - ``slack-i1``
     - as ``route-i1``
     - Sign-off ``--only slack`` on ``route-i1``: FAIL, one path
     - -3.1
     - -3.1
     - +3.0
     - n/a
     - not run
     - 82,907
     - as ``route-i1``
   * - ``route-i2``
     - a564b9b
     - Finished layout: the new frozen database
     - +21.4
     - 0
     - +2.3
     - 1,223
     - 0
     - 82,779
     - 31,450 um², 65%
   * - ``slack-i2``
     - a564b9b
     - Sign-off ``--only slack`` on ``route-i2``: PASS
     - +18.3
     - 0
     - +2.3
     - n/a
     - not run
     - 82,779
     - as ``route-i2``
   * - ``measure-i2``
     - a564b9b
     - ``route-i2`` under the updated kit, no repair (``make eco-measure``)
     - ready ports +15.3, +18.2
     - n/a
     - +5.6 (flow)
     - n/a
     - n/a
     - 82,779
     - n/a
   * - ``route-i3``
     - a564b9b with 25 ps on the ready ports
     - Stopped in detailed routing
     - -0.5 (global route)
     - n/a
     - n/a
     - 1,223
     - not routed
     - n/a
     - n/a
   * - ``eco-i2``
     - a564b9b, on ``route-i2`` under the updated kit
     - ECO: swaps, repair, routing of changed nets, fill, GDS
     - +10.0
     - 0
     - +6.1
     - n/a
     - 0
     - 84,277
     - 31,594 um²
   * - ``slack-eco-i2``
     - a564b9b
     - Sign-off ``--only slack`` of ``seginus_dma_eco`` on ``eco-i2``: PASS
     - +10.7
     - 0
     - +2.5
     - n/a
     - not run
     - 84,277
     - as ``eco-i2``
   * - ``whole-5``
     - 25b9e70
     - Whole sign-off run with ``--record`` on ``route-i2``: SIGNOFF PASS
     - +18.3
     - 0
     - +2.3
     - n/a
     - 0 (routing check), drc passes
     - 82,779
     - 31,211 um², 64%
   * - ``whole-eco-2``
     - 62c1e70
     - Whole sign-off run of ``seginus_dma_eco`` with ``--record`` on ``eco-i2``: SIGNOFF PASS
     - +10.7
     - 0
     - +2.5
     - n/a
     - 0 (routing check), drc passes
     - 84,277
     - 31,355 um², 65%
   * - ``release-2``
     - e8a7d12
     - Release sign-off run of ``seginus_dma`` (``--release``) on ``route-i2``: SIGNOFF PASS
     - +18.3
     - 0
     - +2.3
     - n/a
     - 0 (routing check), drc passes
     - 82,779
     - 31,211 um², 64%
   * - ``release-eco-2``
     - e8a7d12 (9a9a339 docs)
     - Release sign-off run of ``seginus_dma_eco`` (``--release``) on ``eco-i2``: SIGNOFF PASS
     - +10.7
     - 0
     - +2.5
     - n/a
     - 0 (routing check), drc passes
     - 84,277
     - 31,355 um², 65%
   * - ``ci-2``
     - 9a9a339, clean clone
     - ``.ci/run`` with an empty HOME: passed in 28 minutes; both DEFs rebuilt bit for bit
     - as ``route-i2``
     - 0
     - as ``route-i2``
     - 1,223
     - 0
     - 82,779, 84,277
     - as above
   * - ``signoff-2``
     - e8a7d12, clean clone
     - ``make signoff`` with an empty HOME: SIGNOFF PASS on both levels, own checks of both passing; both DEFs rebuilt bit for bit
     - +18.3, +10.7
     - 0
     - +2.3, +2.5
     - n/a
     - 0 (routing check), drc passes
     - 82,779, 84,277
     - as ``whole-5``, ``whole-eco-2``
   * - ``route-j1``
     - b2b6e30 with the port delays raised by a positive reference offset
     - Stopped at the threshold swap's own check
     - +22.4 (routed, flow)
     - n/a
     - +1.6
     - n/a
     - not run
     - n/a
     - n/a
   * - ``route-j2``
     - as ``route-j1``, with the egress stores' writes taken off the ready inputs
     - Finished layout
     - +21.0 (flow)
     - 0
     - +3.5
     - n/a
     - 0
     - n/a
     - 31,278 um², 65%
   * - ``route-j3``
     - 40ef3d5
     - Finished layout: the candidate frozen database of release 1.2
     - +18.5
     - 0
     - +3.7
     - 1,849
     - 0
     - 80,632
     - 31,281 um², 65%
   * - ``slack-j3``
     - 40ef3d5
     - Sign-off ``--only slack`` on ``route-j3``: PASS
     - +22.1
     - 0
     - +3.8
     - n/a
     - not run
     - 80,632
     - as ``route-j3``
   * - ``measure-j3``
     - 40ef3d5
     - ``route-j3`` under the updated kit, no repair (``make eco-measure``)
     - ready ports +26.6, +42.1
     - n/a
     - +5.7 (flow)
     - n/a
     - n/a
     - 80,632
     - n/a
   * - ``eco-j3``
     - 40ef3d5, on ``route-j3`` under the updated kit
     - ECO: swaps, repair, routing of changed nets, fill, GDS
     - +9.2
     - 0
     - +6.0
     - n/a
     - 0
     - 80,652
     - 31,285 um², 65%
   * - ``whole-6``
     - 1cce94e
     - Whole sign-off run with ``--record`` on ``route-j3``: SIGNOFF PASS
     - +22.1
     - 0
     - +3.8
     - n/a
     - 0 (routing check), drc passes
     - 80,632
     - 31,041 um², 64%
   * - ``whole-eco-3``
     - e5a4f3e
     - Whole sign-off run of ``seginus_dma_eco`` with ``--record`` on ``eco-j3``: SIGNOFF PASS
     - +15.4
     - 0
     - +3.8
     - n/a
     - 0 (routing check), drc passes
     - 80,652
     - 31,046 um², 64%
   * - ``release-3``
     - 1d1397d
     - Release sign-off run of ``seginus_dma`` (``--release``) on ``route-j3``: SIGNOFF PASS
     - +22.1
     - 0
     - +3.8
     - n/a
     - 0 (routing check), drc passes
     - 80,632
     - 31,041 um², 64%
   * - ``ci-3``
     - 306adfb, clean clone
     - ``.ci/run`` with an empty HOME: passed in 30 minutes beside ``release-3``; both DEFs rebuilt bit for bit
     - as ``route-j3``
     - 0
     - as ``route-j3``
     - 1,849
     - 0
     - 80,632, 80,652
     - as above
   * - ``release-eco-3``
     - 8ba5d52
     - Release sign-off run of ``seginus_dma_eco`` (``--release``) on ``eco-j3``: SIGNOFF PASS, frozen kinds 0 changes
     - +15.4
     - 0
     - +3.8
     - n/a
     - 0 (routing check), drc passes
     - 80,652
     - 31,046 um², 64%
   * - ``ci-4``
     - 7958af7, clean clone
     - ``.ci/run`` with an empty HOME, the directed egress-store bench included: passed in 28 minutes; both DEFs rebuilt bit for bit
     - as ``route-j3``
     - 0
     - as ``route-j3``
     - 1,849
     - 0
     - 80,632, 80,652
     - as above
   * - ``signoff-3``
     - 7958af7, clean clone
     - ``make signoff`` with an empty HOME: SIGNOFF PASS on both levels and every own check, in 119 minutes; both DEFs rebuilt bit for bit
     - +22.1, +15.4
     - 0
     - +3.8, +3.8
     - n/a
     - 0 (routing check), drc passes
     - 80,632, 80,652
     - as above
   * - ``store-1``
     - 240f205
     - Directed egress-store bench on the RTL: PASS, 2,755 lines checked; seven faulted copies fail it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``synth-w8a``
     - 10d5c8a
     - Synthesis of the eight-window derivative on the updated kit
     - (estimate) -4 with trees, -126 ideal
     - n/a
     - n/a
     - n/a
     - n/a
     - 105,514
     - n/a
   * - ``route-w8a``
     - 133828c
     - Finished layout and GDS of the derivative, outline then frozen
     - +6.3 (flow)
     - 0
     - +1.8 (flow)
     - 4,508
     - 0
     - 122,054
     - 38,149 um², 65%
   * - ``base-r13``
     - 133828c
     - Base and ECO levels rebuilt after the level changes; netlist and both DEFs equal to release 1.2's
     - +18.5 (flow)
     - 0
     - +3.7 (flow)
     - 1,849
     - 0
     - 80,632, 80,652
     - as ``route-j3``
   * - ``whole-w8a``
     - a98f0ca
     - Whole sign-off of ``seginus_dma_w8`` on ``route-w8a``: 28 passed, record failed (no ``--record`` row yet)
     - +8.0
     - 0
     - +1.8
     - n/a
     - 0 (routing check), drc passes
     - 122,034
     - 38,149 um², 65%
   * - ``ci-5``
     - a98f0ca, clean clone
     - ``.ci/run`` with the derivative and the base comparison, 40 minutes, beside a whole run; three DEFs bit for bit
     - as ``route-j3``, ``route-w8a``
     - 0
     - as above
     - as above
     - 0
     - as above
     - as above
   * - ``base-r14``
     - c89b252, new machine
     - Base and ECO levels and the derivative rebuilt from committed files; netlist and all three DEFs bit for bit
     - as ``base-r13``, ``route-w8a``
     - 0
     - as above
     - as above
     - 0
     - as above
     - as above
   * - ``function-eco-r14``
     - c89b252
     - Function checks of ``seginus_dma_eco`` with the changed bench: 6 groups passed, mutants 29 of 30, 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``mem-w8c``
     - c89b252
     - ``slack``, ``ir`` and ``gatesim`` of ``seginus_dma_w8`` with four jobs: all passed, 90.5 minutes, tree peak 14.9 GB
     - +8.0
     - 0
     - +1.8
     - n/a
     - n/a
     - 122,034
     - as ``route-w8a``
   * - ``ci-6``
     - 94fe266, clean clone
     - ``.ci/run``, 44 minutes, beside ``mem-w8c``; three DEFs bit for bit
     - as ``route-j3``, ``route-w8a``
     - 0
     - as above
     - as above
     - 0
     - as above
     - as above
   * - ``route-k1``
     - 3a545ba with the RTL and constraint changes uncommitted
     - Clock tree stage stopped: no lone way from a chain's end to its scan output
     - n/a
     - n/a
     - n/a
     - 0
     - not routed
     - n/a
     - n/a
   * - ``route-k2``
     - as ``route-k1``, with the clock tree stage's fix
     - Routed; the crossing bound of one core period in both SDCs
     - +20.4 (flow)
     - 0
     - +0.7 (flow)
     - 0
     - 0
     - n/a
     - 31,459 um², 65%
   * - ``route-w8b``
     - as ``route-k2``
     - Routed; scan inputs timed against ``hclk`` into ``clk`` registers at -749.3
     - -749.3 (flow)
     - -18,243
     - +3.4 (flow)
     - 0
     - 0
     - n/a
     - 38,211 um², 65%
   * - ``slack-k2``
     - as ``route-k2``
     - Sign-off slack on ``route-k2``
     - +21.8
     - 0
     - +0.7
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``route-w8c``
     - as ``route-k2``
     - Exceptions through the scan ports; dropped (they matched no path in sign-off, and openroad crashed on them)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - ``route-k3``, ``route-w8d``
     - d9da6bb
     - Routed; each scan pin timed against its chain's clock, ``hclk`` chain on port 15
     - +20.2, +9.0 (flow)
     - 0
     - -2.4, +3.4 (flow)
     - 0
     - 0
     - n/a
     - n/a
   * - ``route-k4``
     - 95c425e
     - Routed with a routed hold margin of 10 ps; built twice, bit for bit
     - +21.0 (flow)
     - 0
     - +6.3 (flow)
     - 0
     - 0
     - 82,523
     - 31,459 um², 65%
   * - ``route-w8e``
     - 95c425e
     - The derivative at the same commit; built twice, bit for bit
     - +7.0 (flow)
     - 0
     - +6.8 (flow)
     - 0
     - 0
     - 122,997
     - 38,222 um², 65%
   * - ``eco-k4``
     - 95c425e, on ``route-k4``
     - Kit-update ECO: 1,199 banned swapped, 67 added, 1,891 resized
     - +9.1
     - 0
     - +10.1
     - n/a
     - 0
     - 82,590
     - n/a
   * - ``slack-k4``
     - 95c425e, on ``route-k4``
     - Sign-off slack on ``route-k4``
     - +22.0
     - 0
     - +6.3
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``measure-k4``
     - 95c425e, on ``route-k4``
     - Ready ports under the kit update with no repair: ``ae_ready`` +29.75, ``pe_ready`` +39.62
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``bench-k1``
     - 1b1f460
     - The bench with ``reset_transfer`` and ``status_busy``: every entry passes at three and eight windows in Verilator and the four-state simulator; both new runs fail on release 1.2's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``whole-7``
     - 1b1f460, on ``route-k4``
     - Whole sign-off run with ``--record``: SIGNOFF PASS
     - +22.0
     - 0
     - +6.3
     - n/a
     - 0 (routing check), drc passes
     - 82,523
     - 31,220 um², 64%
   * - ``own-k4``
     - 4650404, on ``route-k4`` with ``whole-7``'s parasitics
     - Own checks: scan shift 16 of 16, four-state reset, SLVT 3.7%, idle power 6.85%, port skew 19.0 and 4.9 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``whole-eco-4``
     - 4650404, on ``eco-k4``
     - Whole sign-off run of ``seginus_dma_eco`` with ``--record``: SIGNOFF PASS
     - +14.0
     - 0
     - +7.0
     - n/a
     - 0 (routing check), drc passes
     - 82,590
     - n/a
   * - ``whole-w8b``
     - 4650404, on ``route-w8e``
     - Whole sign-off run of ``seginus_dma_w8`` with ``--record``: SIGNOFF PASS
     - +9.1
     - 0
     - +6.8
     - n/a
     - 0 (routing check), drc passes
     - 122,997
     - n/a
   * - ``ci-7``
     - 4650404, clean clone
     - ``.ci/run`` with an empty HOME, 53 minutes beside ``whole-7`` and ``whole-eco-4``; three DEFs bit for bit
     - as ``route-k4``, ``route-w8e``
     - 0
     - as above
     - 0
     - 0
     - as above
     - as above

Records: *First synthesis and the choice of WINDOWS* (``synth-w8``,
``place-w8``, ``synth-w4``, ``synth-w3``, ``place-w3``), *First routed design*
(``route-w3a``, ``route-w3``), *First whole sign-off run* (``whole-1``),
*Layout closure after the first whole run* (``route-c1`` to ``route-c8``,
``ir-base``, ``partial-c8``), *Second review of the plan* (the bench and model
runs of the second review), *Second whole sign-off run* (``route-g0``,
``route-g1``, ``whole-2``), *Power figures* (the power figures of
``whole-3``), *Closure of the frozen design* (``route-h1`` to ``route-h6``,
``partial-h2``, ``measure-g1``, ``measure-h6``, ``whole-4``), *Kit-update ECO*
(``kit-update``, ``eco-h6``, ``whole-eco-1``), *Release 1.0* (``release-1``,
``release-eco-1``, ``signoff-1``), *Hold recovery* (``slack-h6``, ``hold-h6``,
``route-i1`` to ``route-i3``, ``slack-i1``, ``slack-i2``, ``measure-i2``,
``eco-i2``, ``slack-eco-i2``, ``whole-5``, ``whole-eco-2``), *Release 1.1*
(``release-2``, ``release-eco-2``, ``ci-2``, ``signoff-2``), *Ready-port
margin* (``route-j1`` to ``route-j3``, ``slack-j3``, ``measure-j3``,
``eco-j3``, ``whole-6``, ``whole-eco-3``, ``ci-3``, ``release-3``,
``store-1``, ``release-eco-3``, ``ci-4``, ``signoff-3``), *Eight-window
derivative, first pass* (``synth-w8a``, ``route-w8a``, ``base-r13``,
``mem-w8a``, ``mem-w8b``, ``own-w8a``, ``whole-w8a``, ``function-r13``,
``ci-5``, ``base-r14``, ``function-eco-r14``, ``mem-w8c``, ``ci-6``),
*Register transfers through a fabric reset* (``route-k1`` to ``route-k4``,
``route-w8b`` to ``route-w8e``, ``slack-k2``, ``slack-k4``, ``eco-k4``,
``measure-k4``, ``bench-k1``, ``whole-7``, ``own-k4``, ``whole-eco-4``,
``whole-w8b``, ``ci-7``).

``runs/signoff.csv`` holds the main figures of ``whole-7`` and, under the
levels ``seginus_dma_eco`` and ``seginus_dma_w8``, of ``whole-eco-4`` and
``whole-w8b``. It is written by ``signoff run CONFIG --record`` and is not
edited by hand; the sign-off's record check holds later runs within 2% of it.
