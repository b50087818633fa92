Power figures
=============

This record takes apart the power figures of the whole sign-off run
``whole-3`` on the routed design of ``route-g1`` and sets their
standard-cell part against the own idle-power check. Both read the same
netlist, the slow corner's Liberty and the slow corner's parasitics of
``whole-3`` (``parasitics/SS.spef``), with the core clock at 0.888 ns and
the fabric clock at 2.5 ns. Every SRAM figure below is an estimate, because
it rests on the kit's fakeram Liberty, which holds one typical corner
(0.7 V, 25 °C) and is read unchanged at SS.

Sign-off's figures by part
--------------------------

The power check sums the Liberty power of every instance
(``power/instances.tsv``) and then adds ``macro_mw`` of the limits for each
SRAM (3.0 mW for each of the 18 ``fakeram_256x64``, 5.0 mW for each of the
2 ``fakeram_256x128``) to ``power_mw`` and to ``macro_power_mw``. The added
64.00 mW goes into none of the internal, switching and leakage figures,
which is why those three add up to 94.24 mW and not to the total.
``scripts/power_breakdown.py`` splits the figures this way from
``report.json``, the instance table and the limits, and fails when they do
not add up so.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Internal
     - Switching
     - Leakage
     - Total
   * - Standard cells
     - 15.22
     - 14.05
     - 1.01
     - 30.28
   * - of which clock
     -
     -
     -
     - 6.43
   * - of which sequential
     -
     -
     -
     - 9.93
   * - of which combinational
     -
     -
     -
     - 13.92
   * - SRAMs, their Liberty (estimate)
     - 58.58
     - 2.80
     - 2.58
     - 63.96
   * - SRAMs, ``macro_mw`` (estimate)
     -
     -
     -
     - 64.00
   * - Sign-off figures
     - 73.80
     - 16.85
     - 3.59
     - 158.24

The SRAMs are counted twice. Their Liberty already gives each one about
3.2 mW on this workload: 2.93 mW of internal power, nearly all of it the
1.345 pJ on each edge of its clock pin, the switching of its output nets,
and 128.9 µW of leakage. The limits give the same SRAMs 3.0 and 5.0 mW at full
rate, and ``signoff help layout`` says that ``macro_mw`` is added to each
instance. Either estimate alone gives about 94 mW for the block on this
workload (94.24 mW with the Liberty, 94.28 mW with ``macro_mw``), not
158 mW. The IR drop check draws the same doubled SRAM current, so its 2.21%
(against the 3% limit) is pessimistic too.

The window is the whole workload run, from 0 to 6581.56 ns
(``workload_ns``, and ``workload_energy_nj`` is 158.24 mW times that time),
reset, configuration and the drain after the bench's window included.
The bench's window of full load is 577 to 6406 ns. The configuration sets
no ``from_ns`` or ``to_ns`` under ``[power]``, which is what would narrow
the check to the bench's window (``signoff help function``).

Standard cells from each source
-------------------------------

.. list-table::
   :header-rows: 1

   * - Source (mW)
     - Window (ns)
     - Clock
     - Sequential
     - Combinational
     - Standard cells
   * - Sign-off, ``whole-3``
     - 0 to 6581.56
     - 6.427
     - 9.934
     - 13.919
     - 30.280
   * - Own analysis, sign-off's activity, ideal clocks
     - 0 to 6581.56
     - 6.228
     - 9.872
     - 13.918
     - 30.018
   * - Own analysis, sign-off's activity, propagated clocks
     - 0 to 6581.56
     - 6.427
     - 9.669
     - 13.918
     - 30.013
   * - Own check, own activity, whole run
     - 0 to 6581.5
     - 6.432
     - 9.667
     - 13.958
     - 30.058
   * - Own check, full-load window, before
     - 577 to 6406
     - 6.487
     - 10.343
     - 14.648
     - 31.476
   * - Own check, full-load window, after
     - 577 to 6406
     - 6.695
     - 10.132
     - 14.648
     - 31.475

The 3.9% between 30.28 and 31.476 mW is the window. Over the whole run the
own check reads 30.058 mW, 0.7% below sign-off, because the reset, the
configuration and the drain run at a fraction of full load:

.. code-block:: text

   power-breakdown: PASS standard cells 30.058 mW against sign-off's 30.280 mW (-0.73%), within 2%

On the same activity (sign-off's, rewritten as a pin SAIF) the own analysis
reads 0.27 mW less in the sequential group and nothing else. The difference
sits in the registers that capture the SRAM outputs (``capture_data`` and
``capture_descriptor`` of ``u_replay``, mostly ``SDFHx1``), whose D pins sit
on the SRAMs' ``rd_out`` nets. The timer reads no activity onto a macro's
output pins from SAIF, and the other pins on those nets then read none
either, although the SAIF lists them:

.. code-block:: text

   u_replay.gen_bank[0].capture_descriptor[88]$_DFFE_PP_/D  activity 0 0 unknown
   instance internal power: own 0.036 µW, sign-off 0.367 µW

The same gap is the 2.80 mW of SRAM output switching that sign-off counts
and the own report shows as 0 in its Macro row, which the own check leaves
out anyway. Neither setting the 1,408 SRAM output pins by hand with
``set_power_activity`` before the report nor reading the Liberty ahead of
the DEF changed any figure, so the gap stays. The 0.27 mW is 0.9%
of the standard cells, under the 2% that ``scripts/power_breakdown.py``
allows.

The two simulations do not drive the SRAM outputs alike. The models give
``rd_out`` an unknown value while ``ce_in`` is low. Sign-off's two-state
run turns every such unknown into fresh random bits, so that ``rd_out`` of
bank 0, lane 0 toggles 3255 times in the run, against about 480 times in
the own four-state run, which keeps the unknown. The sign-off figure holds
the switching of these random values on the SRAM outputs.

Changes to the own check
------------------------

``scripts/idle_power.tcl`` now propagates the clocks where the layout has
its clock tree, as the flow does after the tree is built. With ideal clocks
the report put about 0.2 mW of internal power in the sequential group that
sign-off puts in the clock group, at the same total (30.018 and 30.013 mW
on sign-off's activity), so the groups did not compare. The check's figure
is unchanged: idle power is 7.69% of full load (idle 2.419 mW, full
31.475 mW), against 7.68% (2.418 and 31.476 mW) before.

``scripts/idle_power.py`` prints the clock, sequential and combinational
groups of each window and takes ``--workload-span run``, which records the
full-load activity over the whole run from 0, as sign-off does.

What was run
------------

.. code-block:: text

   python3 scripts/power_breakdown.py --report build/signoff/whole/report.json \
       --instances build/signoff/whole/power/instances.tsv \
       --limits signoff/seginus_dma.limits.toml --own <analysis.log>
   python3 scripts/power_breakdown.py --activity build/signoff/whole/activity/activity.tcl \
       --def build/signoff/whole/layout/final.def --duration-ns 6581.56 --saif <signoff.saif>
   scripts/idle_power.tcl with POWER_SAIFS="workload <signoff.saif>"
   scripts/idle_power.py as make idle-power runs it, with --workload-span bench and run

The comparison with the full-load window fails as it must, since the
windows differ:

.. code-block:: text

   power-breakdown: FAIL standard cells 31.476 mW against sign-off's 30.280 mW (+3.95%), more than 2% apart

The own runs took the netlist and DEF that ``whole-3`` copied into its
folder (the same checksum as the DEF of ``route-g1``), and the bench and
SRAM models of the committed tree.

Not checked
-----------

The SRAM figures were not checked against any SRAM data beyond the kit's
typical Liberty. Glitch power is in neither analysis, because both
simulations run without cell delays. Why the timer drops the activity of
the SRAM outputs was not found, and the own analysis still misses it.
