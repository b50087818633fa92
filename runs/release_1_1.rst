Release 1.1
===========

Runs ``release-2`` and ``release-eco-2``, the release sign-off runs of both
levels on the recovered databases (*Hold recovery*), ``ci-2`` and
``signoff-2``, a rebuild and a ``make signoff`` from clean clones.

The release runs
----------------

``signoff run signoff/seginus_dma.toml --release -j 8`` (``release-2``) and
``signoff run signoff/seginus_dma_eco.toml --release -j 8``
(``release-eco-2``), one after the other, on commit e8a7d12 (the second with
the README and run-table edits of 9a9a339 in the working tree), on the
databases of ``route-i2`` (MD5 of the DEF e1dc8f01eb69cb281dbdc96321f061c4)
and ``eco-i2`` in this build folder. Sign-off version 1.6d. The release bars
leave nothing open, and the pending list holds no sign-off item.

.. code-block:: text

   release-2     (52 min)
   SIGNOFF PASS seginus_dma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS    0.018332 ns, in_header[46] to u_ingress.main_header[46]
   hold/func/FF     0.002264 ns, u_replay.gen_bank[0].capture_data[113] to u_replay.gen_bank[0].capture_data[96] (SI)
   setup/shift/SS   7.1244 ns, haddr[2] to u_regs.hrdata[8]
   drop/VDD         1.7797 % (at most 3);  drop/VSS 1.7092 % (at most 3)
   power_mw=158.81 cell_area_um2=15762 synth_cells=69359 die_area_um2=50426
   release-eco-2 (60 min)
   SIGNOFF PASS seginus_dma_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   frozen           ports, pins, pin_order, outline, logic, clock_tree: 0 changes each
   setup/func/SS    0.010708 ns, ae_ready to clockgate$_904/ENA
   hold/func/FF     0.002492 ns, u_replay.gen_bank[0].capture_data[113] to u_replay.gen_bank[0].capture_data[96] (SI)
   setup/shift/SS   7.1119 ns, haddr[2] to u_regs.hrdata[8]
   drop/VDD         1.7911 % (at most 3);  drop/VSS 1.7235 % (at most 3)
   power_mw=160.26 cell_area_um2=15906

Every figure lies on the recorded one of ``whole-5`` and ``whole-eco-2``
(the record check passes on both).

Rebuild from committed files
----------------------------

A dry run of ``.ci/run`` (``make ci``) in a clean clone of commit 9a9a339,
with an empty HOME and an empty build folder, passed in 27 minutes 53
seconds beside ``release-eco-2``. It rebuilt the frozen DEF bit for bit as
``route-i2`` (MD5 e1dc8f01eb69cb281dbdc96321f061c4) and the ECO DEF as
``eco-i2`` (MD5 f406e36b5577c192c7061b246417b9e4). It runs the flow, the
ECO, the equivalence proofs and the early sign-off runs, not the whole
sign-off.

``make signoff`` from a clean checkout
--------------------------------------

``signoff-2``: a fresh clone of commit e8a7d12 into an empty build folder,
run with an empty HOME: ``make finish gds eco views`` (16 minutes), then
``make signoff`` (134 minutes), which found both levels built and ran the
whole sign-off of each and the own checks of each, alone on the machine but
for layout runs of at most eight threads beside it. The frozen DEF came out
bit for bit as ``route-i2`` (MD5 e1dc8f01eb69cb281dbdc96321f061c4) and the
ECO DEF as ``eco-i2`` (MD5 f406e36b5577c192c7061b246417b9e4). The lock check
has no locked copy to compare beside a fresh clone and reads N/A there; the
release runs passed it. The record check passed on both levels: every
figure lies on the recorded one of ``whole-5`` and ``whole-eco-2``.

.. code-block:: text

   SIGNOFF PASS seginus_dma: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seginus_dma_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   seginus_dma      setup_slack_ns=0.018332 hold_slack_ns=0.002264 power_mw=158.81 cell_area_um2=15762
                    scan-shift: PASS chains_shifted 16/16, trace_faults 0
                    xprop: PASS 2 runs, unknown_samples 0
                    slvt: PASS slvt_share 3.2% (2663 of 82779 cells), limit 32%
                    idle-power: PASS idle_power_ratio 6.81% (idle 1.914 mW, full 28.119 mW), limit 15%
                    port-skew: PASS clk port skew 21.6 ps, mean 315.9 ps; hclk 3.4 ps, mean 164.3 ps
   seginus_dma_eco  setup_slack_ns=0.010708 hold_slack_ns=0.002492 power_mw=160.26 cell_area_um2=15906
                    check-banned: PASS none of 103 banned masters among 610874 instances
                    check-frozen: PASS macros, supply wires, vias and pins equal to those of the frozen database
                    scan-shift: PASS chains_shifted 16/16, trace_faults 0
                    xprop: PASS 2 runs, unknown_samples 0
                    slvt: PASS slvt_share 6.2% (5211 of 84277 cells), limit 32%
                    idle-power: PASS idle_power_ratio 7.56% (idle 2.221 mW, full 29.371 mW), limit 15%
                    port-skew: PASS clk port skew 23.2 ps, mean 322.4 ps; hclk 4.0 ps, mean 167.5 ps

With this run release 1.1 has passed every sign-off step planned for it. It
does not keep the ready ports' margin under the kit update that release 1.0
kept (*Ready-port margin*); the next release restores it.
