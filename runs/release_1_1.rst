Release 1.1
===========

Runs ``release-2`` and ``release-eco-2``, the release sign-off runs of both
levels on the recovered databases (*Hold recovery*).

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

Not run yet
-----------

``make signoff`` from a clean checkout of the release commit with an empty
HOME, which rebuilds both levels, runs the whole sign-off of each and the
own checks of each (about 11 minutes of layout and two hours of sign-off on
this machine, ``signoff-1``). Release 1.0's run of it passed (*Release
1.0*). Until it has run, the release rests on the two release runs above,
on the record runs ``whole-5`` and ``whole-eco-2``, and on the own checks of
both levels run in this build folder.
