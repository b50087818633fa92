Release 1.0
===========

Runs ``release-1`` and ``release-eco-1``, the release sign-off runs of both
levels, and ``signoff-1``, one ``make signoff`` from a clean checkout.

The release runs
----------------

``signoff run signoff/seginus_dma.toml --release -j 8`` (``release-1``, on
commit c3370e1) and ``signoff run signoff/seginus_dma_eco.toml --release
-j 8`` (``release-eco-1``, on commit a333044), one after the other, on the
databases that ``make finish gds`` and ``make eco`` rebuilt in this build
folder. Commit a333044 changes only the layout picture's caption and the run
records against c3370e1, so both runs judge the same files: the frozen
level's DEF rebuilt bit for bit as ``route-h6`` (MD5 of the DEF
46c4ccd6e42fd29d29bf2c75c2ed75ee), and the ECO level's DEF as ``eco-h6``.
Sign-off version 1.6d. The release bars leave nothing open, and the pending
list holds no sign-off item.

.. code-block:: text

   release-1     (59 min)
   SIGNOFF PASS seginus_dma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS    0.019392 ns, u_replay.gen_bank[0].capture_check[7] to u_alternate.gen_lane[0].u_decode.syndrome[7]
   hold/func/FF     0.008966 ns, u_ingress.main_header[52] to u_ingress.iss_addr[21] (SI)
   setup/shift/SS   7.0756 ns, haddr[2] to u_regs.hrdata[8]
   drop/VDD         1.5446 % (at most 3);  drop/VSS 1.7006 % (at most 3)
   power_mw=158.94 cell_area_um2=16098 synth_cells=69359 die_area_um2=50426

   release-eco-1 (48 min)
   SIGNOFF PASS seginus_dma_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   frozen           ports, pins, pin_order, outline, logic, clock_tree: 0 changes each
   setup/func/SS    0.009379 ns, ae_ready to clockgate$_1078/ENA
   hold/func/FF     0.009386 ns, u_ingress.iss_data[318] to u_primary.store_data[2][318]
   setup/shift/SS   7.0633 ns, haddr[2] to u_regs.hrdata[8]
   drop/VDD         1.5546 % (at most 3);  drop/VSS 1.7137 % (at most 3)
   power_mw=160.42 cell_area_um2=16265

Every figure lies on the recorded one of ``whole-4`` and ``whole-eco-1``
(the record check passes on both), so no figure moved.

``make signoff`` from a clean checkout
--------------------------------------

``signoff-1``: a fresh clone of commit a333044 into an empty build folder,
run with an empty HOME, first ``make finish gds eco views`` (11 minutes at
six and four threads, beside ``release-eco-1``), then, once that run had
ended, ``make signoff`` (126 minutes), which found both levels built and ran
the whole sign-off of each and the own checks of each. The frozen DEF came
out bit for bit as ``route-h6`` and the ECO DEF as in this build folder (MD5
e712f743cbb7aa47c832cfa81c6216b7). The lock check has no locked copy to
compare beside a fresh clone and reads N/A there; the release runs passed it.

.. code-block:: text

   SIGNOFF PASS seginus_dma: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS seginus_dma_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   seginus_dma      scan-shift: PASS chains_shifted 16/16, trace_faults 0
                    xprop: PASS 2 runs, unknown_samples 0
                    slvt: PASS slvt_share 3.4% (3009 of 89087 cells), limit 32%
                    idle-power: PASS idle_power_ratio 6.88% (idle 1.940 mW, full 28.199 mW), limit 15%
                    port-skew: PASS clk port skew 21.6 ps, mean 313.6 ps; hclk 5.0 ps, mean 156.9 ps
   seginus_dma_eco  check-banned: PASS none of 103 banned masters among 605785 instances
                    check-frozen: PASS macros, supply wires, vias and pins equal to those of the frozen database
                    scan-shift: PASS chains_shifted 16/16, trace_faults 0
                    xprop: PASS 2 runs, unknown_samples 0
                    slvt: PASS slvt_share 5.9% (5316 of 90643 cells), limit 32%
                    idle-power: PASS idle_power_ratio 7.56% (idle 2.228 mW, full 29.488 mW), limit 15%
                    port-skew: PASS clk port skew 22.3 ps, mean 320.8 ps; hclk 4.6 ps, mean 165.8 ps

The idle-power runs give the SRAMs 2.578 mW idle and 63.621 mW at full load
from the kit's typical-only view; the integration notes use the idle figure
as an estimate.

One finding: in ``signoff-1`` the frozen level's port-skew check read the
flow's own extraction, because its parasitics had no default, while the ECO
level's read its whole run's SPEF. The check now takes the whole run's SPEF
of a routed layout by default, as the idle-power check does. Run again on the
SPEF of ``signoff-1``'s frozen run, it gives the figures in the README: clk
21.1 ps (port registers 292.9 to 333.1 ps, mean of all 314.1 ps), hclk
4.8 ps (158.0 to 165.2 ps, mean 162.8 ps).
