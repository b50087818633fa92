Eight-window derivative, first pass
===================================

Runs ``synth-w8a``, ``route-w8a``, ``base-r13``, ``mem-w8a``, ``own-w8a``,
``whole-w8a``, ``function-r13`` and ``ci-5``.

The derivative ``seginus_dma_w8`` is the block at ``WINDOWS`` = 8, built from
the same RTL, bench, constraints and flow as the base on the updated kit. This
record takes it from its first synthesis to its first whole sign-off run, and
checks that the base levels stay as released.

First synthesis on the updated kit (``synth-w8a``)
--------------------------------------------------

``make w8-synth`` at commit 10d5c8a reads the RTL with ``DMA_WINDOWS=8``,
leaves the 103 banned masters of the kit update out, and estimates wires with
the updated layer RC and a late derate of 3%:

.. code-block:: text

   [FLOW-040] 105514 cells, 35406 of them registers, area 33336.5; the clock of
   888 ps is missed by 126 ps, at clk, by an estimate of the layout ... with ideal
   clocks, and with their trees the slack comes to -4 ps

   unit                       cells     flop
   u_ctrl.u_tracker           32783    12026
   u_alternate                19094    11071
   u_ctrl.u_pick               9550      411
   u_ctrl.u_reclaim            8957      112
   total                     105514    35406

The count is below the 110,000 synthesized cells above which the derivative
is built in two levels, so it was laid out flat and the second measurement
taken on that layout (``mem-w8a`` below). The worst estimated paths are the
ones that the specification lists as growing with the count: the alternate
acknowledgment's window compare to its slot mask, the reclaim candidate, and
the snapshot of the pick.

First flat layout (``route-w8a``)
---------------------------------

``make w8-finish w8-gds`` on that netlist. The floorplan script sized the core
at 212.166 x 276.480 um for 61.77% starting utilization at 1.3 : 1 (the base:
193.104 x 251.100 um), with a middle band of 103.9 um against the base's
76.6 um. Placement density is 0.70 and the setup margins 8 ps, as derived in
the specification (Margins of the derivative).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Placement, after repair
     - +48.3
     - -9.5 (ideal clocks)
     - 3,618 edges of estimated overflow (base: 1,637)
   * - Clock tree, before and after repair
     - -112.1, +22.4
     - -37.0, +5.1
     - worst from ``ae_ready`` to the egress clock gates
   * - Global route, before and after repair
     - -50.5, +24.2
     - -24.2, -2.7
     - 0 overflow; worst was the reader's line select
   * - Detailed route and threshold swap
     - +6.3
     - +1.8
     - 0 router and antenna violations

The placement's overflow is the estimate of a global route that is not
kept, and the global route of the clock-tree stage routed with none, as it
did for the base. The ten worst paths after placement are all among those
that the specification lists as lengthening with the count (+48.3 to +54.1
ps), so they were left to the repairs and no RTL change was made for timing.
A trial of moving the reader's line select into the windows was not needed.

The layout has 122,054 placed cells (taps and fillers left out) against the
estimate of about 126,000: 36,068 in the tracker, 26,895 in the alternate
egress. SLVT is 1.9% of the cells, and the flow's repairs inserted 3,161 hold buffers.
The layout took about 9 minutes from the netlist to the routed database at 8
threads, of which detailed routing took 75 s.

With the core frozen at these figures in the level's settings, the flow
rebuilt the same DEF (MD5 f8530140...) and netlist (MD5 5199d279...) into a
folder of its own.

The derivative's layout picture (``make w8-layout-picture``) is in
``doc/images/layout_w8.png``. The tracker fills the middle band, the
alternate egress lies in the south-east next to its pins and bank 1, and the
ingress in the north-west.

Early sign-off, proof and own checks
------------------------------------

- ``make w8-early`` on the placed DEF: lock, placement, exceptions,
  constrained and sdc all pass (6 minutes).
- ``make w8-equivalence``: the routed netlist is equivalent to the RTL at
  eight windows (``Verdict: EQUIVALENT``, about a minute).
- ``make w8-check-floorplan``: 8 of 8 pass, with 16 chains of 2,235 to 2,236
  flops on ``clk`` and one of 1,871 on ``hclk``.
- ``make w8-check-banned``: none of the 103 banned masters among the
  layout's instances.
- ``make w8-scan-shift w8-xprop w8-slvt`` (``own-w8a``): 16 of 16 chains
  shift, no unknown output after the minimum resets on the RTL and on the
  routed netlist, SLVT 1.9%.

Memory of sign-off (``mem-w8a``)
--------------------------------

The second measurement of the split is the peak memory of sign-off's
``slack``, ``ir`` and ``gatesim`` groups with four jobs on ``route-w8a``,
taken as the resident memory of the run's whole process tree, sampled every
5 s (``/usr/bin/time -v`` gives only the largest single process).

- ``mem-w8a`` (``--only slack,ir,gatesim -j 4``, from 21:00): ``slack``
  passed in 29 minutes (setup +8.0 ps, hold +1.8 ps), and the tree peaked at
  16.6 GB with ``gatesim`` running beside it. It was stopped before ``ir``
  and ``gatesim`` ended, when ``whole-w8a`` had started beside it and the
  machine reached 48.1 GB of its 48.3 GB.
- ``mem-w8b`` (the same groups, after ``whole-w8a``): ``slack`` and ``ir``
  passed, and the tree peaked at 21.0 GB. Its ``gatesim`` had not ended when
  the machine was shut down, so it gave no result for that group.
- ``mem-w8c`` (the same groups with four jobs, ``--out
  build/signoff/w8_mem_c``, on ``route-w8a`` as rebuilt bit for bit on a new
  machine, commit c89b252, nothing else heavy beside it but the ECO level's
  function checks): all three groups passed, ``slack`` in 2292 s (setup
  +8.0 ps, hold +1.8 ps), ``ir`` in 3047 s and ``gatesim`` 24 of 24 in
  5428 s; 90.5 minutes in all. The process tree peaked at 14.9 GB, and
  ``/usr/bin/time -v`` gave 5.0 GB as the largest single process.

All three are well under 40 GB, and the synthesized count is under
110,000, so the derivative stays one flat level. Note that the core was written into
the level's settings (commit 55d2e19) while ``mem-w8a`` was still running;
the decision for one level, and so that outline, stood once the measurement
came in. A whole run with eight jobs needs more than either group alone
(43.0 GB, below).

Whole sign-off run (``whole-w8a``)
----------------------------------

``signoff run signoff/seginus_dma_w8.toml -j 8 --out build/signoff/w8/whole``
at commit a98f0ca on ``route-w8a``, both modes, 113 minutes. 28 checks
passed, and the one failure is the record check, which needs a row of the
level in ``runs/signoff.csv`` that only a run with ``--record`` writes. It
stands in ``signoff/pending`` until the closure run.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2259 s
   PASS  ir           2 of 2 items passed, 4426 s
   PASS  gatesim      24 of 24 items passed, 4747 s
   PASS  mutants      2 of 2 items passed, 4950 s
   PASS  clocks       16 of 16 items passed, 6428 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for seginus_dma_w8: run once with --record, and commit it
   SIGNOFF FAIL seginus_dma_w8 (not signed off): 28 passed; failed: record

============================= ==================== ==================
Figure                        ``whole-w8a``        Limit
============================= ==================== ==================
Setup WNS, SS, ``func``       +8.0 ps              0
Hold WNS, FF                  +1.8 ps              0
Static IR drop                VDD 2.68%, VSS 1.64% 3%
Port-register skew, ``clk``   25.2 ps              44.4 ps
Clock slew                    35.4 ps              60 ps
Power, full load, SS          165.36 mW            reported
Failover latency, uncontended 11 cycles            14
Contended, eight windows      18 cycles            21 (14 + 8 - 1)
Sustained ingress             1000 lines/kcycle    1000
Coverage, lines and branches  100%, 100%           90%
Mutants, all and control      26 of 30, 18 of 20   26 of 30, 14 of 20
Placed cells                  122,034              252,000
Die area                      60,789 um²           none yet
============================= ==================== ==================

Setup and hold pass with little in hand. The worst setup paths end at the
egress output ports, and hold is the flow's routed margin plus the
difference to sign-off's parasitics. The VDD drop peaks at 2.68% at a clock
buffer of the SRAM tree near the north edge, between bump rows, 0.32 points
under the limit. Six mutants survive, four of the draw over all modules
and two of the control draw, both still above their bars. Sign-off noted that
the design is too large to try survivors for differences that no output
uses, so some may change nothing that the ports show:

- ``dma_replay_pick.v``: bit 33 of ``~from_reader`` stuck at 0 in the
  pick's ``need_low``;
- ``dma_ctrl_range.v``: ``wraps`` stuck at 0 in window 4's cover range;
- ``dma_clock_gate.v``: window 0's clock gate test enable stuck at 1 (the
  base's one survivor, R22);
- ``dma_tracker_window.v``: the free state's bit 0 inverted in window 4's
  slot reset;
- ``dma_replay_buffer.v``: window 0's reset left out of the replay clock
  gate's enable, and the capture check's bank compare stuck at 1.

Each needs a better test in the closure of the derivative. The peak memory of
the run's process tree was 43.0 GB, in its first minutes, when the rtl
group's two reads of the design (11.8 and 7.4 GB) ran beside the other
groups. The machine then had 48.1 GB in use, with ``mem-w8a`` still running.

The own checks on ``route-w8a`` with this run's parasitics (SS):

- ``make w8-idle-power``: idle 3.028 mW against full load 33.892 mW, 8.94%
  (limit 15%).
- ``make w8-port-skew``: ``clk`` 25.2 ps, ``hclk`` 11.3 ps (limits 44.4 and
  125 ps).
- Scan shift 16 of 16, four-state reset, SLVT 1.9%, no banned instance and
  the floorplan check, as above.

Base levels (``base-r13``, ``function-r13``)
--------------------------------------------

The RTL takes its count from the define ``DMA_WINDOWS``, whose default is the
base's 3, and synthesis, the layout settings and the sign-off configuration
take a level's own values from files of their own. After these changes
``make finish eco`` rebuilt the base at commit 133828c from the new stage
stamps, and ``make base-compare`` found the synthesized netlist (MD5
065a1149...), the frozen DEF (2753c5da...) and the ECO DEF (201dbada...) equal
to those of release 1.2. No RTL change for eight windows was needed, so no
generate branch was added.

The base's function checks with the changed bench
(``signoff run signoff/seginus_dma.toml --only
lock,design,bench,coverage,mutants,gatesim -j 2 --out
build/signoff/function_r13``) all pass: 12 bench runs, coverage 100% of
lines and branches, mutants 29 of 30 and 20 of 20 in control (the one
survivor is R22's, as in release 1.2), gatesim 24 of 24. At three windows
``failover_all`` gives 13 edges for the last of three windows and the
uncontended figure stays 11. The ECO level's run of the same groups
(``signoff run signoff/seginus_dma_eco.toml ... -j 3 --out
build/signoff/function_eco_r13``) passed lock, design, bench and coverage;
its gatesim and mutants had not ended when the machine was shut down. They
were run again as ``function-eco-r14`` (below).

``ci-5`` ran ``.ci/run`` from a clean clone of a98f0ca with an empty HOME
in 40 minutes, while ``whole-w8a`` and ``function-r13`` shared the machine.
It passed, and rebuilt the frozen DEF (2753c5da...), the ECO DEF
(201dbada...) and the derivative's DEF (f8530140...) bit for bit.

Rebuild on a new machine (``base-r14``, ``function-eco-r14``, ``ci-6``)
----------------------------------------------------------------------

The machine was replaced after the runs above, and every result was built
again from the committed files at commit c89b252: ``make base-compare``
(``base-r14``) found the base netlist (065a1149...), the frozen DEF
(2753c5da...) and the ECO DEF (201dbada...) equal to release 1.2's, and
``make w8-finish w8-gds`` rebuilt the derivative's DEF bit for bit
(f8530140...).

The ECO level's function checks with the changed bench (``signoff run
signoff/seginus_dma_eco.toml --only lock,design,bench,coverage,mutants,gatesim
-j 4 --out build/signoff/function_eco_r14``, ``function-eco-r14``) all pass:
16 bench items, coverage 100% of lines (763) and branches (346), gatesim 24
of 24, mutants 29 of 30 and 20 of 20 in control. The one survivor is R22's
(window 0's clock gate test enable stuck at 1), as in release 1.2. Figures:
failover 11 edges, contended failover 13 edges at three windows, 1000 lines
per kcycle.

``ci-6`` ran ``.ci/run`` from a clean clone of 94fe266 (which adds only
record text to c89b252) with an empty HOME in 44 minutes, beside
``mem-w8c`` and ``function-eco-r14``. It passed, and rebuilt the frozen DEF
(2753c5da...), the ECO DEF (201dbada...) and the derivative's DEF
(f8530140...) bit for bit.

Not done in this pass: a run with ``--record`` for the derivative, better
tests for its six surviving mutants, its hand-off views, and the die-area
goal, which the specification's limits add once the outline is frozen.
