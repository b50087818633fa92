Layout closure after the first whole run
=======================================

Runs ``route-c1`` to ``route-c8`` and the sign-off runs ``ir-base``,
``ir-c2``, ``ir-c5``, ``ir-c8`` and ``partial-c8``. Every layout run is the
whole flow on the synthesized netlist of ``whole-1`` (``WINDOWS`` = 3, before
the reset generation was added), about five minutes at eight threads. The
sign-off runs take their files from the flow's build folder through a copy of
the configuration whose ``[files]`` name it. ``route-c8`` is the flow as it
now stands.

Scan enable tree
----------------

Both modes hold ``scan_en`` by case analysis, and the timer computes no slew
on a constant net. The tree that placement built was therefore never
repaired again, and the cells that the clock tree and hold repair moved left
its far pins slow. Timed with the case taken off, ``route-c1`` had 102 flop
and gate enable pins over 320 ps at SS, the worst 445 ps. The repair after
the clock tree and after global routing now ends with a slew repair with the
case taken off ``scan_en``, and reads the constraints again. The threshold
swap leaves the tree alone, because it cannot see its slew either.

Clock gate load
---------------

Every ICG size from x2 up has the same 92.16 fF limit on its output in the
slow library, so a larger gate carries no more (the repairs had already made
the replay buffer's gate an ``ICGx8DC``). The twelve SRAM group buffers now
stand beside the driver of the tree net that feeds them and drive the long
wire to their channel themselves, so the gate sees twelve short stubs. The
SRAM clocks then arrive later than before, 317 to 387 ps against a register
mean of 320 ps at placement in ``route-c8``, and setup after global routing
rose from -8.7 ps (``whole-1``) to between +2 and +13 ps.

Chain ends
----------

Both ends of a scan chain are port registers. In ``whole-1`` the two over
the limit were the head and the tail of chain 3, both in the replay buffer's
bank 0. After the tree is built, a chain end whose late arrival lies more
than 15 ps from its clock's mean is swapped with the nearest flop of the same
chain within that bound (never a synchronizer's first stage at the tail),
and the stitch report is written again. ``route-c8`` moved both ends of
chain 0.

Power grid
----------

Fed at 20 bumps per rail on a 50 um pitch, the first grid dropped far over
the limit. The SRAMs draw about 200 mA of the 250 mA on VDD. Their current
climbs from their M4 pins to the M7 landing straps and on through M8 and M9
to the bumps, and the rows between SRAM columns feed dense hold chains at
the SRAM pins through their M1 and M2 rails. Denser and wider M8 and M9
lowered the drop everywhere but in those channels, where each rail had one
stack column. Narrow landing straps on the M8 pitch give each channel two
stack columns of each net. With stacks four cuts wide that layout ended
4.4 ps short of setup (``route-c7``), so the rail stacks are now two cuts
wide and block no more tracks than before. Nine M9 pitches make one bump pitch, so both rails' bumps lie on
straps, and a 16 um pad covers three straps of its rail. The bump-site
script in ``scripts/`` writes ``power.sources`` from the routed DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - M8 width / pitch
     - M9 width / pitch
     - M7 landing width / pitch, stack cuts
     - VDD drop
     - VSS drop
   * - ``whole-1``, fed over the whole M9 straps
     - 1.6 / 21.6
     - 1.6 / 21.6
     - 0.544 / 21.6, 4
     - 4.05 %
     - 3.38 %
   * - ``ir-base``, bumps moved onto the nearest strap
     - 1.6 / 21.6
     - 1.6 / 21.6
     - 0.544 / 21.6, 4
     - 7.57 %
     - 11.02 %
   * - ``ir-c2``
     - 1.8 / 10.8
     - 1.8 / 10.0
     - 0.544 / 10.8, 4
     - 4.18 %
     - 3.51 %
   * - ``ir-c5``
     - 1.6 / 5.4
     - 1.6 / 5.556
     - 0.544 / 10.8, 4
     - 3.65 %
     - 2.52 %
   * - ``ir-c8``
     - 1.6 / 5.4
     - 1.6 / 5.556
     - 0.288 / 5.4, 2
     - 2.15 % (13.5 mV)
     - 1.64 % (10.3 mV)

Pitches are per net, in um. Global routing has no overflow on any of these
grids, and the router leaves no violation.

Threshold swap
--------------

A new stage after detailed routing moves cells with setup slack at SS to a
higher threshold of the same layout (LVT and SLVT to RVT, SLVT to LVT), in
rounds from 140 ps of slack down to 40, each round putting back the cells
that fell under the 20 ps margin or whose outputs switch slower than 288 ps.
No cell that drives a clock changes, none becomes SLVT, and the routes stay
as they are. In ``route-c8`` 20,038 cells were candidates (10,058 LVT,
9,980 SLVT), and the design ends with 88,889 RVT, 8,257 LVT and 5,587 SLVT
cells. Hold at FF stayed at +9.8 ps.

The idle-power check also takes sign-off's extracted parasitics
(``POWER_SPEF``, the slow corner's SPEF of a sign-off run), which read more
switching power than the placement estimate.

.. list-table::
   :header-rows: 1

   * - Layout, wires
     - Idle (internal, switching, leakage)
     - Full load
     - Ratio
   * - ``whole-1``, placement estimate
     - 4.520 mW (2.368, 0.484, 1.668)
     - 29.663 mW
     - 15.24 %
   * - ``route-c8``, placement estimate
     - 3.812 mW (2.261, 0.470, 1.081)
     - 29.532 mW
     - 12.91 %
   * - ``route-c8``, sign-off SPEF at SS
     - 4.062 mW (2.254, 0.726, 1.081)
     - 31.649 mW
     - 12.83 %

The SLVT share of the placed cells fell from 11.9 % to 5.9 %.

Sign-off
--------

``partial-c8``: ``signoff run`` with ``--only
electrical,clocks,ir,slack,routing,drc``, four cores, 42 minutes.

.. code-block:: text

   PASS  electrical   13 of 13   slew/func/SS worst hold18162/A 0.2872 ns (at most 0.32)
   PASS  slack        36 of 36   setup/func/SS 0.018152 ns, pe_ready to u_primary.pe_data[384]
                                 hold/func/FF 0.009091 ns
                                 setup/shift/SS 7.1387 ns
   PASS  routing      6 of 6
   PASS  ir           2 of 2     drop/VDD 2.1505 % (13.5 mV), drop/VSS 1.6381 % (10.3 mV)
   PASS  clocks       16 of 16   port_skew/func/SS/clk 0.032262 ns (at most 0.0444),
                                 u_primary.pe_data[252] at 0.3525, mean 0.3203
   PASS  drc          3 of 3
   SIGNOFF PARTIAL phys_final (not signed off): 6 passed

.. list-table::
   :header-rows: 1

   * - Miss of ``whole-1``
     - ``whole-1``
     - ``route-c8``
   * - Scan enable slew at SS
     - 39 pins over, worst 0.408 ns
     - none over, worst pin of the design 0.287 ns
   * - Replay buffer gate load at SS
     - 102.8 fF (at most 92.16)
     - no pin over its limit
   * - Port skew of clk at SS
     - 49.9 ps (at most 44.4), two chain ends
     - 32.3 ps
   * - IR drop, bumps on a 50 um pitch
     - 7.57 % and 11.02 % (``ir-base``)
     - 2.15 % and 1.64 %
   * - Idle over full power
     - 15.24 %
     - 12.91 % (12.83 % with sign-off parasitics)
   * - Setup slack at SS
     - +12.5 ps
     - +18.2 ps

The own port-skew check reads 46.1 ps on ``whole-1`` and 28.3 ps on
``route-c8``, each a few ps under sign-off's. Its extraction gives a lower
mean arrival (317.7 against 320.3 ps). Not run on ``route-c8``: the whole
sign-off, LVS, equivalence, the gate-level runs and power.

Setup margin
------------

The paths that set the margin run from ``ae_ready`` and ``pe_ready``, which
enable every output register of their stream, with 445 ps of the 888 ps
period spent outside. Global-route repair stopped short of its 20 ps target
in every run, and the margin after routing moved by about 10 ps with small
changes to the grid. The detailed route stage now ends with a repair on the
extracted routes, which routes its own changes. It reads +22.0 ps, while
the extraction of the later stages reads +15.7 ps on ``route-c8``, and the
swap keeps that. Sign-off reads +18.2 ps, 1.8 ps short of the 20 ps that
the kit update needs.

.. code-block:: text

                         whole-1    route-c2   route-c4   route-c5   route-c6   route-c7   route-c8
   setup WNS, SS (flow)  +7.1 ps    +20.1 ps   +20.1 ps   +10.1 ps   +20.3 ps   -4.4 ps    +16.1 ps
   hold WNS, FF (flow)   +5.9 ps    +9.7 ps    +9.8 ps    +7.9 ps    +10.0 ps   +9.6 ps    +9.8 ps
   port skew clk (own)   46.1 ps    -          21.8 ps    -          20.3 ps    -          28.3 ps
   SE worst slew, SS     408 ps     236 ps     212 ps     -          194 ps     -          209 ps
   slew or load misses   1 (gate)   2 (slew)   0          0          0          0          0
   overflow, router      0, 0       0, 0       0, 0       0, 0       0, 0       0, 0       0, 0

The enable slew of ``whole-1`` is the sign-off run's, the others are the
flow's own with the case taken off. ``route-c5`` ran before the repair on
the extracted routes was added, ``route-c7`` with it.

``route-c3`` cut wires over 120 um in the repairs to cure the two slew misses
of ``route-c2`` and lost 87 ps of setup. A slew margin of 40% at global
route cured them instead (``route-c4``).
