Second review of the plan
=========================

Six cases from a second check of the plan (review items R14 to R19) were
turned into directed bench tests and run on the RTL as it stood before any
change for them (commit 621cf49) and on the RTL of commit d71ae50, the last
RTL change. Each test was also run once on a copy of the RTL with the fault
put in, to show that it fails when the fault is present. The protocol models
got the two races that fit them.

.. list-table::
   :header-rows: 1

   * - Item
     - Test (seed)
     - RTL before
     - RTL now
     - Fault put in, and what failed
   * - R14 duplicate confirm meets a reused slot
     - ``duplicate_confirm`` (13)
     - pass
     - pass
     - confirm taking priority over issue: the duplicate at offset 3 confirms
       write 138, and 127 of 128 writes are replayed
   * - R15 overlapping coalesced confirms
     - ``coalesced_confirm`` (14)
     - pass
     - pass
     - bitmap applied without the per-bit range check: 120 of 125 replayed
   * - R16 acknowledgments from before a core reset
     - ``generation`` (15)
     - fail (no generation field)
     - pass
     - not needed, the design before the change is the faulty one
   * - R17 reclaim offers collide in one bank
     - ``bank_collision`` (16)
     - pass
     - pass
     - losing offer dropped: the window never drains
   * - R18 interrupt events close together
     - ``irq_merge`` (17)
     - pass
     - pass
     - a clear that swallows events for 3 fabric cycles: an event 1.9 ns
       before the clear is lost
   * - R19 flush watermark at the boundary
     - ``flush_boundary`` (18)
     - pass
     - pass
     - flush to the next sequence dropped

Only R16 held against the design. The fix adds a 4-bit reset generation that
the fabric advances at each delivery of the configuration to a core that has
been in reset (interface page, section Reset generation). Two faults of the
first version of the fix were found by the bench: the bench read
``STATUS.GENERATION`` as 0 for one fabric cycle after ``CORE_READY`` rose
following a fabric reset alone (``reset_fabric``, fabric edge 1583). The
register now shows the status copy's value as soon as that copy says the core
is ready.

The pipeline model could not reach the R14 race at one line per bank,
because a full window had no free line at the edge after a release. At two
lines per bank it reaches it (its cover was hit 38,144 times), and it fails
when the full flag looks ahead at the release (``LOOKAHEAD_FULL``) or when a
confirm wins over the issue (``CONFIRM_OVER_ISSUE``). The message model has
one core reset with acknowledgments left in the crossbar, and fails without
the generation check (``NO_GENERATION``). Both models pass (messages
8,889,397 states in 115 s, pipeline 411,905 states in 76 s).

The sign-off admits twelve bench runs, and twelve were in use, so each new
test shares a run entry with the nearest existing one as a comma list, each
with its own seed. Any test still runs alone with ``+test=NAME +seed=N``.

What was not run: the gate-level runs of the new tests were left to the
sign-off run on the routed netlist (``whole-2``).
