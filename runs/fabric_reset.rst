Register transfers through a fabric reset
=========================================

Runs ``route-k1`` to ``route-k4``, ``route-w8b`` to ``route-w8e``,
``slack-k2``, ``slack-k4``, ``eco-k4``, ``measure-k4``, ``bench-k1``,
``whole-7``, ``whole-eco-4``, ``whole-w8b`` and ``ci-7``.

Four faults of release 1.2 were mended in one change (*Design review*, R27 to
R30), and all three levels were laid out again from it and signed off:

- the register target cleared its data phase while the fabric logic was in
  reset, so a transfer taken in that time completed without its write, and a
  read returned 0 (R27);
- ``STATUS.CFG_BUSY`` read 0 in the read directly after a ``COMMIT`` or
  ``RETURN`` write (R28);
- ``dma_egress_alternate`` used a register ahead of its declaration (R29);
- both SDCs bounded the clock crossings to two core periods, twice the
  specification's one (R30).

Release 1.2's comparison no longer describes the base, whose netlist and
layout change with the RTL and constraints. ``make base-compare`` now holds
the base netlist and both base DEFs to ``runs/base_layout.md5``, which
``make base-md5`` wrote from ``route-k4`` and ``eco-k4``.

RTL and bench (``bench-k1``)
----------------------------

The data phase of ``dma_regs`` now stays pending through the wait states of
a reset, and a held read takes its data from the held address at the edge
where ``hreadyout`` rises. The target has no state that survives power-up
defined, so it cannot tell a transfer taken in reset from its unknown data
phase after power-up: it drops a pending transfer while the core is in reset
as well, which power-up always is. A fabric reset alone drops nothing. The
interface states the rule (*Seginus-dma interface*, Registers).

Two bench runs were added to existing run entries, so the run list keeps
twelve entries. ``reset_transfer`` gives the bus a default slave, so that an
address phase to the block is taken while its ``hreadyout`` is low, and takes
a read of ``ID``, a write of ``OFFSET_LO`` and a write of ``IRQ_ENABLE`` at
every ``hclk`` edge from two edges after the reset is sampled until four
edges after it ends, for resets of 8 and 9 cycles (69 resets). ``status_busy``
reads ``STATUS`` in the data phase of each ``COMMIT`` and ``RETURN`` write
and back to back after it.

.. code-block:: text

   release 1.2's RTL, Verilator, three windows (eight alike, ID 5e610108)
   FAIL  test=reset_fabric,reset_transfer  BENCH FAIL 53 errors, first: reset_transfer:
         read of ID at edge L+2, reset of 8 cycles, reads 00000000, expected 5e610103
   FAIL  test=registers,irq_merge,status_busy  BENCH FAIL 8 errors, first: COMMIT: STATUS
         read right after the write reads 00000014, CFG_BUSY is not 1

On the present RTL all twelve entries pass in Verilator and in the
four-state simulator at three and at eight windows; all runs together take
20.3 s (three windows) and 26.5 s (eight) in Verilator. On release 1.2's RTL
the runs ``registers``, ``irq_merge`` and ``reset_fabric`` still pass, and the
four-state simulator gives the same failures as Verilator.

The four-state reset check (``make xprop``) passes on the new RTL at both
counts. With the drop during a core reset taken out, it passes as well: its
watched outputs do not show an unknown write into ``IRQ_ENABLE`` after
power-up, so it does not cover that part of the fix.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
   * - ``route-k1``
     - ``seginus_dma``
     - Stopped in the clock-tree stage: a chain's last flop reached its
       scan output through a buffer that also drove functional logic, and
       the stage found no lone way to move the chain's end. The stage now
       moves the buffers that serve the port alone.
   * - ``route-k2``, ``route-w8b``
     - both
     - Routed. The derivative's flow read -749.3 ps: scan inputs timed
       against ``hclk`` (1,250 ps of input delay) reached ``clk`` registers
       under the new 888 ps crossing bound. The held-data and synchronizer
       paths met it with 285 ps to spare.
   * - ``slack-k2``
     - ``seginus_dma``
     - Sign-off slack on ``route-k2``: setup +21.8 ps, hold +0.7 ps.
   * - ``route-w8c``
     - ``seginus_dma_w8``
     - Routed with bounds of their own for the scan pins' paths to the other
       clock, given as exceptions through the scan ports. The early run of
       the base found that those exceptions match no path, and openroad
       crashed on them, so they were dropped.
   * - ``route-k3``, ``route-w8d``
     - both
     - The stitch gives the ``clk`` chains scan ports 0 to 14 and the
       ``hclk`` chain port 15, and each scan pin is timed against its own
       chain's clock. The base read -2.4 ps of hold at one scan end with the
       sign-off extractor's parasitics, although the routed repair had left
       every end at 3.5 ps or more on the exact extraction.
   * - ``route-k4``, ``route-w8e``
     - both
     - The routed repair's hold margin raised from 6 to 10 ps. Base: setup
       +21.0 ps, hold +6.3 ps. Derivative: setup +7.0 ps, hold +6.8 ps.
       No overflow, router or antenna violation.
   * - ``eco-k4``
     - ``seginus_dma_eco``
     - The kit-update ECO on ``route-k4``: 1,199 banned instances swapped,
       67 cells added and 1,891 resized; setup +9.1 ps, hold +10.1 ps.
   * - ``slack-k4``
     - ``seginus_dma``
     - Sign-off slack on ``route-k4``: setup +22.0 ps, hold +6.3 ps.
   * - ``measure-k4``
     - ``seginus_dma``
     - ``route-k4`` under the kit update with no repair: ``ae_ready``
       +29.75 ps, ``pe_ready`` +39.62 ps (release 1.0: +21.7 and +31.3 ps).

Each layout took about 12 minutes from the netlist to the GDS at six threads.
All three DEFs were built twice at the commit of the routed hold margin and
came out bit for bit the same:

.. code-block:: text

   656a1873480a827e8480818bdd9c7289  build/seginus_dma/final.def       (route-k4)
   8aa5e3da1b7317e35c4a45127e16301e  build/seginus_dma_eco/final.def   (eco-k4)
   846245fe4b43d8f248617e5d71eeabb1  build/seginus_dma_w8/final.def    (route-w8e)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-j3`` (release 1.2)
     - ``route-k4``
     - ``route-w8a``
     - ``route-w8e``
   * - Placed standard cells
     - 80,632
     - 82,523
     - 122,034
     - 122,997
   * - Hold cells of the flow
     - 3,273
     - 4,725
     - 3,161
     - 4,630
   * - Setup, flow (ps)
     - +18.5
     - +21.0
     - +6.3
     - +7.0
   * - Hold, flow (ps)
     - +3.7
     - +6.3
     - +1.8
     - +6.8

Each level holds about 1,450 more hold cells than its layout before this
change. The derivative's setup of +7.0 ps is under the 8 ps that its
settings aim for, and 1.0 ps under ``route-w8d``'s, which had the narrower
hold margin.

The equivalence proof (``make equivalence``, ``make eco-equivalence``, ``make
w8-equivalence``), the floorplan and scan check (16 chains, ``hclk`` on port
15), the early sign-off run of each level and the ECO's own checks (no
banned instance, macros and supply wiring as frozen) pass on these layouts.

Sign-off
--------

Each level's whole run used ``--record``, eight jobs and its own output
folder, one run at a time, and the own checks ran with its parasitics.

.. code-block:: text

   whole-7, signoff run signoff/seginus_dma.toml --record -j 8, 65 minutes
   PASS  slack        36 of 36 items passed, 928 s
   PASS  ir           2 of 2 items passed, 3452 s
   PASS  gatesim      24 of 24 items passed, 3852 s
   PASS  mutants      2 of 2 items passed, 3885 s
   SIGNOFF PASS seginus_dma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   whole-eco-4, signoff run signoff/seginus_dma_eco.toml --record -j 8, 64 minutes
   PASS  ir           2 of 2 items passed, 3409 s
   PASS  gatesim      24 of 24 items passed, 3750 s
   PASS  mutants      2 of 2 items passed, 3892 s
   SIGNOFF PASS seginus_dma_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. code-block:: text

   whole-w8b, signoff run signoff/seginus_dma_w8.toml --record -j 8, 109 minutes
   PASS  slack        36 of 36 items passed, 2103 s
   PASS  gatesim      24 of 24 items passed, 4092 s
   PASS  mutants      2 of 2 items passed, 4112 s
   PASS  ir           2 of 2 items passed, 5855 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS seginus_dma_w8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative passes its die-area goal (60,789 of at most 60,790 um²), and
its record row is written, so ``seginus_dma_w8:record`` left the pending
list. Its VDD drop is 2.94% of the 3% limit, at a cell near the north edge.
The same six mutants survive at eight windows as in its first pass. Its idle
power and port skew below read the parasitics of a run of the
``parasitics`` group alone on the same DEF (``build/signoff/w8_para``, 26
minutes), whose SS parasitics equal ``whole-w8b``'s but for the date line.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``whole-6`` (release 1.2)
     - ``whole-7``
     - ``whole-eco-4``
     - ``whole-w8b``
   * - Setup WNS, SS (ps)
     - +22.1
     - +22.0
     - +14.0
     - +9.1
   * - Hold WNS, FF (ps)
     - +3.8
     - +6.3
     - +7.0
     - +6.8
   * - Longest crossing bound (``max_delays_ns``, both modes)
     - 21.776 ns
     - 10.888 ns
     - 10.888 ns
     - 10.888 ns
   * - Static IR drop, VDD and VSS
     - 1.75%, 1.94%
     - 1.75%, 1.47%
     - 1.76%, 1.54%
     - 2.94%, 1.65%
   * - Power, full load (mW)
     - 159.64
     - 160.07
     - 160.83
     - 165.26
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 26 of 30, 18 of 20
   * - Placed cells
     - 80,632
     - 82,523
     - 82,590
     - 122,997
   * - Peak memory of the run
     - not measured
     - 28.8 GB
     - 30.2 GB
     - not measured by process (summed RSS 46.3 GB)

The one survivor of the base levels is R22's, as in release 1.2. The
contended failover at three windows takes 13 cycles, which the record now
holds as a figure of its own.

Own checks (``own-k4`` and the same on the other levels):

.. list-table::
   :header-rows: 1

   * - Check
     - ``seginus_dma``
     - ``seginus_dma_eco``
     - ``seginus_dma_w8``
   * - Scan shift
     - 16 of 16 chains
     - 16 of 16 chains
     - 16 of 16 chains
   * - Four-state reset, RTL and netlist
     - no unknown output
     - no unknown output
     - no unknown output
   * - SLVT share
     - 3.7%
     - 2.4%
     - 2.4%
   * - Idle power
     - 6.85% (2.008 of 29.329 mW)
     - 6.47% (1.935 of 29.909 mW)
     - 9.28% (3.118 of 33.592 mW)
   * - Port-register skew, ``clk`` and ``hclk``
     - 19.0 ps, 4.9 ps
     - 18.9 ps, 5.4 ps
     - 28.0 ps, 8.6 ps
   * - Banned masters
     - not banned on the frozen kit
     - none
     - none

CI (``ci-7``) ran ``.ci/run`` from a clean clone of 4650404 with an empty
HOME in 53 minutes, beside ``whole-7`` and ``whole-eco-4``. It passed and
rebuilt all three DEFs bit for bit.

Left unchecked
--------------

- The correlation of the exact extraction with sign-off's parasitics was
  not measured again end by end (``make hold-measure``); the routed hold
  margin of 10 ps rests on the one scan end of ``route-k3``.
- The four-state reset check does not show an unknown data phase of the
  register target after power-up, so the drop of a held transfer during a
  core reset rests on the reasoning in *Seginus-dma interface*, Registers.
  No check was run on a copy without the drop other than the four-state
  reset check, which passed on it.
- The hand-off views of the three levels were not built for this change.
