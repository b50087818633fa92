# seginus-dma

Seginus-dma is the failover replay DMA engine of one host-facing x16 port of a
multi-host PCIe switch. It takes host writes as 64-byte lines at one line per
cycle, gives each a sequence number in its destination window, forwards it on
the primary egress and keeps a copy in a SEC-DED protected replay buffer
(18 SRAMs) with a descriptor store (2 SRAMs) until the destination confirms or
flushes it. When a window's link drops, the engine sends every open write of
that window again, in sequence order, on the alternate egress through the
window's translated address range. Registers sit behind a 32-bit AHB-Lite
target. The block is one flat level in ASAP7 at 1.125 GHz, built with
`WINDOWS` = 3 destination windows, in two databases: `seginus_dma` on the
frozen kit, and `seginus_dma_eco`, the same design taken through a late kit
update by ECO. A derivative at `WINDOWS` = 8, `seginus_dma_w8`, is built from
the same RTL, bench and flow on the updated kit, in an outline of its own
(not released).

![Floorplan of the routed frozen design](doc/images/layout.png)

*Routed frozen design of run `route-k4`, drawn by `make layout-picture`:
the SRAMs of replay bank 0 (B0) in the north, bank 1 (B1) in the south, each
with eight data lanes (L0 to L7), a check macro (chk) and a descriptor macro
(desc); standard cells shaded by unit. The ECO keeps this floorplan.*

**Status: release 1.2 (commit 7958af7) is the latest release. The RTL,
bench and constraints have changed since, and every level was laid out
again and signed off on the change: `whole-7`, `whole-eco-4` and `whole-w8b` give SIGNOFF PASS with `--record`.** Four faults of release 1.2
were mended (design review R27 to R30): a register transfer taken during a
fabric reset lost its write or read 0, `STATUS.CFG_BUSY` read 0 directly
after `COMMIT` or `RETURN`, one register was used ahead of its declaration,
and the clock crossings were bounded to two core periods in place of the
specification's one. Nothing of the specification is open for the base
levels; open are two flow checks and the derivative's closure items in
`signoff/pending` and below.

Figures come from the runs named in each row: `route-k4` and `whole-7` for
the frozen level, `eco-k4` and `whole-eco-4` for the ECO level, and
`route-w8e` and `whole-w8b` for the derivative. All three layouts were built
at commit 95c425e, and the commits after it change only the bench, documents,
make targets, CI's tool check, pictures and records; CI (`ci-7`, at 4650404) and `make
base-compare` rebuild the layouts bit for bit. The own checks of each level
ran with the parasitics of its whole run. The run records are in `runs/`:
*Register transfers through a fabric reset* (this change), *Eight-window
derivative, first pass*, *Ready-port margin* (release 1.2), *Hold recovery*
and *Release 1.1*, *Closure of the frozen design*, *Kit-update ECO*, *Power
figures*, *Release 1.0* and the run table *Runs*.

## Targets against results

| Target | Specification | `seginus_dma` (frozen kit) | `seginus_dma_eco` (updated kit) | `seginus_dma_w8` (updated kit) |
|---|---|---|---|---|
| Setup at SS with 5% OCV, both modes | WNS >= 0 | +22.0 ps (`whole-7`) | +14.0 ps (`whole-eco-4`) | +9.1 ps (`whole-w8b`) |
| Hold at FF, both modes | WNS >= 0 | +6.3 ps (`whole-7`) | +7.0 ps (`whole-eco-4`) | +6.8 ps (`whole-w8b`) |
| Clock crossings, each direction | one core period of the mode | 888 ps in `func`, 10 ns in `shift`, met (`whole-7`) | the same, met (`whole-eco-4`) | the same, met (`whole-w8b`) |
| Setup from the ready ports under the kit update, no repair | keep release 1.0's +21.7 and +31.3 ps | `ae_ready` +29.75 ps, `pe_ready` +39.62 ps (`measure-k4`) | n/a (the ECO repairs them) | n/a (built on the updated kit) |
| Banned cells of the kit update | none in the ECO | 1,199 (not banned on this kit) | 0 (`make eco-checks`) | 0 (`make w8-check-banned`) |
| Skew at port registers | 5% of the period | `clk` 19.0 ps, `hclk` 4.9 ps (own check) | `clk` 18.9 ps, `hclk` 5.4 ps (own check) | `clk` 28.0 ps, `hclk` 8.6 ps (own check) |
| Insertion delay at port registers, SS | reported | `clk` 313.6 to 351.4 ps, `hclk` 168.3 to 174.9 ps | `clk` 321.1 to 358.6 ps, `hclk` 171.6 to 178.6 ps | `clk` 333.4 to 382.5 ps, `hclk` 200.7 to 213.5 ps |
| SLVT share | at most 32% of cells | 3.7% | 2.4% | 2.4% |
| Static IR drop per rail | at most 3% | VDD 1.75%, VSS 1.47% (`whole-7`) | VDD 1.76%, VSS 1.54% (`whole-eco-4`) | VDD 2.94%, VSS 1.65% (`whole-w8b`) |
| Idle standard-cell power | at most 15% of full load | 6.85% (2.008 of 29.329 mW) | 6.47% (1.935 of 29.909 mW) | 9.28% (3.118 of 33.592 mW) |
| Power, full load, sign-off | reported | 160.07 mW: 29.54 mW of standard cells, 130.53 mW of SRAMs (estimate) | 160.83 mW: 30.11 mW of standard cells, 130.72 mW of SRAMs (estimate) | 165.26 mW: 33.94 mW of standard cells, 131.32 mW of SRAMs (estimate) |
| Failover latency | at most 14 cycles | 11 cycles (bench `failover`); 13 with all three windows at once | the same netlist function | 11 cycles uncontended; 18 with all eight windows at once (bound 21) |
| Sustained ingress | 1000 lines per 1000 cycles | 1000 (bench `workload`) | the same | 1000 (bench `workload`, eight windows) |
| Slot update | both acknowledgment ports in one cycle | one read-modify-write cycle (bench `ack_race`) | the same | one read-modify-write cycle (bench `ack_race`) |
| Register transfer during a fabric reset | held, then completes | every edge of a minimum reset and the first edges after it (bench `reset_transfer`) | the same netlist function | the same, at eight windows |
| Size | about 80,000 placed cells (ceiling 160,000) | 82,523 placed | 82,590 placed: 67 added by the ECO | 122,997 placed (estimate about 126,000, ceiling 252,000) |
| Outline | 1.3 : 1 at 62%, die at most 50,430 um² | 197.424 x 255.420 um, 50,426 um², 61.98% | the same (frozen) | 216.486 x 280.800 um, 60,789 um² (at most 60,790), 61.77% (frozen) |
| Router violations | none | 0 | 0 | 0 |
| Coverage | 90% of lines and branches | 100%, 100% | the same bench | 100%, 100% (`whole-w8b`) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (`whole-7`) | 29 of 30, 20 of 20 (`whole-eco-4`) | 26 of 30, 18 of 20 (`whole-w8b`) |

The SRAM power is the kit's typical-only view plus the specification's 3 and
5 mW per macro, which sign-off adds to it, so SRAM figures are estimates
(*Power figures*). The ready ports' margin is the one figure that no check
of sign-off judges: `make eco-measure` times the frozen database under the
updated kit with every banned instance swapped and no repair.

## After release 1.2

What changed against release 1.2, and what it gained (*Register transfers
through a fabric reset*):

- RTL (review rows R27 to R29): a register transfer whose address phase
  comes while the fabric logic is in reset is held by `hreadyout` and
  completes with its write or its read data. One held while the core is in
  reset as well completes without effect, because only then can the target
  clear its unknown data phase after power-up; a fabric reset alone drops
  nothing. `STATUS.CFG_BUSY` reads 1 in the read directly after a `COMMIT`
  or `RETURN` write. `read_offset` is declared before its use, and `make
  rtl-strict` compiles every module in a standard-strict compiler in CI.
- Bench: `reset_transfer` (a read and two writes at every `hclk` edge of a
  minimum fabric reset and the first edges after it, 69 resets) and
  `status_busy`, which fail on release 1.2's RTL and pass now, at three and
  eight windows. The run list keeps its twelve entries.
- Constraints (R30): each clock crossing is bounded to one core period of
  the mode, 888 ps in `func` and 10 ns in `shift`, in place of two. Each
  scan pin is timed against the clock of its own chain: the `clk` chains
  take scan ports 0 to 14 and the `hclk` chain port 15 at every level
  (*Integration notes*, Test), where release 1.2 gave the `hclk` chain the
  port that placement chose.
- Flow: the routed hold repair keeps 10 ps in place of 6 ps, since one scan
  end read 2.4 ps short at sign-off with 6 ps; each level holds about 1,450
  more hold cells. The clock-tree stage moves a chain's end past buffers
  that also drive functional logic.
- Layout: `route-k4`, `eco-k4` and `route-w8e`, in the frozen outlines.
  `make base-compare` holds the base netlist and both base DEFs to them.

No ECO script or metal patch of the earlier layouts is left over: the only
ECO is the kit update of `seginus_dma_eco`, which runs on the new frozen
layout. Release 1.2's layouts are rebuilt from its own commit, 7958af7.

## Release 1.2

What changed against release 1.1, and what it gained (*Ready-port margin*):

- RTL, after freeze (review row R26): each egress store writes every
  arriving line into the free entry at its write pointer, and only the
  pointer moves with the ready input. The ready inputs had reached the
  stores' write enables behind their clock gates, 747 path ends from
  `ae_ready` and 180 from `pe_ready`, and the repairs held them at their aim
  and no further; now 59 and 51 ends remain. The ports' function is
  unchanged, and the bench, which is locked, passes unchanged. A directed
  bench of the two stores (`make egress-store`, run `store-1`) fills,
  bypasses and drains each against a scoreboard, and seven faulted copies
  of the stores fail it. A line that
  goes straight to the output now also writes a store entry that nothing
  reads, which adds about 0.8 mW to the standard cells' full-load power
  (29.11 against 28.34 mW at sign-off).
- Flow and ECO: every repair, the threshold swap, the final report and the
  ECO time the core clock's port paths from the register that sign-off picks
  at SS. The flow, which loads both corners, had picked a register whose
  slow-corner clock lay up to 13 ps from it. The threshold swap now restores
  the port delays in place of adding to them.
- Under the kit update with no repair, the ready ports keep +26.6 and
  +42.1 ps (`measure-j3`), against +15.3 and +18.2 ps in release 1.1 and
  +21.7 and +31.3 ps in release 1.0.
- Placed cells fell from 82,779 to 80,632 and hold cells from 4,475 to
  3,273; standard-cell area from 15,762 to 15,592 um². Setup at sign-off is
  +22.1 ps (+18.3 ps), hold +3.8 ps (+2.3 ps).
- The ECO needs less: 883 banned instances swapped, 20 cells added and
  1,705 resized (883 of them banned), against 1,498 added and 5,860 resized
  in release 1.1, as the rest of the design falls to -51.1 ps under the
  update with no repair instead of -91.3 ps.

To rebuild release 1.2, check out commit 7958af7 and run `make signoff`
(about 16 minutes of layout and two hours of sign-off). Release 1.1 stays
rebuildable the same way from commit e8a7d12, and release 1.0 from commit
a333044. Their figures and
runs are in *Release 1.1*, *Hold recovery*, *Release 1.0* and *Closure of
the frozen design*.

Each release delivers, for one block used eight times:

- the RTL (`rtl/`, top `seginus_dma`, `WINDOWS` = 3) and its self-checking
  bench with the reference model (`tb/`, unchanged since release 1.0 but for
  the directed egress-store bench in `tb/own/`);
- constraints for the modes `func` and `shift` (`constraints/`);
- the make-driven layout flow of the frozen level (`flow/`) and the scripted
  kit update and ECO of `seginus_dma_eco` (`eco/`), which rebuild both
  databases from committed files;
- the sign-off configuration of both levels (`signoff/`) with the locked
  limits, and the run records (`runs/`);
- the specification, the interface, the integration notes and the design
  review (`doc/`);
- the hand-off views of both levels, built by `make views` and not committed:
  GDS, abstract (LEF), netlist, SPEF and Liberty for SS and FF (each corner
  written in a session of its own), SDC for both modes and the pin order.
  The ECO level's views carry the updated RC.

## What is closed and what is open

Closed:

- The change after release 1.2 (design review R27 to R30) on every level:
  the bench runs `reset_transfer` and `status_busy` fail on release 1.2's
  RTL and pass now (`bench-k1`), and `make rtl-strict` compiles every
  module at both window counts.
- The frozen design `seginus_dma` on the change: SIGNOFF PASS with
  `--record` (`whole-7`, 65 minutes, peak 28.8 GB at 8 jobs); own checks
  passing on it (scan shift 16 of 16 chains, four-state reset, SLVT share,
  idle power, port-register skew). The ready ports keep +29.75 and
  +39.62 ps under the kit update with no repair (`measure-k4`).
- The kit-update ECO `seginus_dma_eco` on it: SIGNOFF PASS with `--record` (`whole-eco-4`,
  64 minutes, peak 30.2 GB); its own checks passing (no banned instance;
  macros and supply wiring as frozen; the frozen level's own checks on its
  database).
- The eight-window derivative `seginus_dma_w8` on the change: SIGNOFF PASS
  with `--record` (`whole-w8b`, 109 minutes) on `route-w8e` (0 router
  violations, built twice bit for bit), the die-area goal met (60,789 of at
  most 60,790 um²); equivalence proof, early sign-off, floorplan and scan
  check, and own checks passing on it (scan shift 16 of 16, four-state
  reset, SLVT 2.4%, idle power 9.28%, port skew 28.0 and 8.6 ps, no banned
  instance). Idle power and port skew read the parasitics of a run of the
  `parasitics` group alone on the same DEF, whose SS parasitics equal those
  of `whole-w8b` but for the date line.
- CI from a clean clone of 4650404 with an empty HOME (`ci-7`): passed in 53 minutes beside
  whole sign-off runs, and rebuilt all three DEFs bit for bit as `route-k4`
  (MD5 656a1873...), `eco-k4` (8aa5e3da...) and `route-w8e` (846245fe...).
- Release 1.2 (7958af7): SIGNOFF PASS on both levels with `--record`, with
  `--release` and in `make signoff` from a clean clone with an empty HOME
  (`signoff-3`); the own checks of both levels passed in each. Release 1.1
  (e8a7d12): the same steps, all passed.

Open:

- `flow_hold_place` and `flow_hold_place_w8` in `signoff/pending`: the
  flow's own check of hold after placement reads -10.5 ps (`route-k4`) and
  -9.4 ps (`route-w8e`) with ideal clocks. Hold is repaired after the clock
  tree, and sign-off passes hold on every level; the rows are not sign-off
  items.
- `make signoff` from a clean clone, which rebuilds every level and runs
  the whole sign-off and own checks in one go, was not run on this change:
  the whole runs ran on the working build, whose three layouts CI rebuilt
  bit for bit from a clean clone (`ci-7`). The hand-off views (`make views`)
  were not built for the new layouts.
- The derivative's hand-off views are not built, and six mutants survive at
  eight windows (`whole-w8b`, the same six as in its first pass, listed in
  *Eight-window derivative, first pass*), with no better test yet; both
  belong to its closure and release as 1.3.

Weaknesses, listed and not hidden:

- A register transfer held while the core is also in reset completes
  without effect (*Seginus-dma interface*, Registers). The target has no
  state defined at power-up, so it cannot tell such a transfer from its
  unknown data phase after power-up; the bench tests fabric resets alone.
- The four-state reset check watches the control outputs only: it passes
  also on a copy of the RTL that keeps an unknown data phase through
  power-up, so it does not cover that part of the register fix.
- `status_busy` cannot see the edge at which the core takes the set, so a
  `CFG_BUSY` that cleared a few `hclk` cycles early would pass; it checks
  the new offsets afterwards. `reset_transfer` uses a default slave only,
  one transfer per reset and one phase between the clocks.
- The derivative's margins are thin: setup +9.1 ps and hold +6.8 ps at
  sign-off, and VDD drop 2.94% of the 3% limit (`whole-w8b`; 2.68% in
  `whole-w8a`), at a cell near the north edge.
- Sign-off's whole run of the derivative needs about 43 GB at 8 jobs on a
  48 GB machine; nothing else heavy can run beside it.
- The testbench cannot see the reclaim arbiters, so eight offers a cycle is
  inferred from the acknowledgment timing; `failover_all` starts the
  round-robin only from window 0, since the ports cannot set another start.
- One mutant of 30 survives on the base levels: a window clock gate's test
  enable held at 1 changes no register that the bench can see (*Design
  review*, R22).
- SRAM power is an estimate on a typical-only model, and sign-off's total
  counts the SRAMs twice (*Power figures*).
- Hold: the routed repair keeps 10 ps on the exact extraction, since one
  scan end of `route-k3` read 2.4 ps short at sign-off with 6 ps. The
  correlation of the two extractions was not measured again end by end
  (`make hold-measure`), so the margin rests on that one end.
- The register from which the port delays count is the one whose clock
  lies nearest the mean, and a small change of the layout can pick another
  whose late arrival differs by a few ps (2.6 ps in one run of
  *Ready-port margin*). The flow times the ports from sign-off's pick at
  SS, and at FF the hold repairs allow 8 ps; the margins of the ports are
  what covers the rest.
- `make eco-measure` still reads the port delays from the flow's own pick,
  so that its figures compare with those of releases 1.0 and 1.1; its
  stock-to-updated deltas include the pick's move between the two kits.

## Building and testing

The test command is:

```
make ci
```

It compiles the RTL in a standard-strict compiler at three and eight windows
and sees the compiler refuse a faulted copy, runs the sign-off function
checks on the RTL (design, bench, coverage and mutants), the directed
egress-store bench and its faulted copies, synthesis and the layout flow
through detailed routing, the early
sign-off run on the placed design, the equivalence proof of the routed
netlist, the floorplan and scan check, the check of slack, overflow and router
and antenna violations against `signoff/pending`, and then the ECO on the
routed database, the equivalence proof of its netlist, the early sign-off run
of the ECO level and the ECO's own checks. It then compares the base
netlist and both base DEFs with `route-k4` and `eco-k4` (`make
base-compare`) and builds
the eight-window derivative through detailed routing with its early
sign-off, equivalence proof, floorplan and scan check and slack check.
`.ci/run` calls it.

The project needs the machine's `signoff` command, which is its sign-off, and
the tools listed in the tool notes (*Tools*, in the tools folder): synthesis,
place and route, simulation, equivalence, and Icarus Verilog for the strict
compile. Make `build/` a link to a folder outside the
checkout if you want results to survive a new checkout; every stage is redone
only when the content of its inputs changes.

| Target | What it does |
|---|---|
| `make synth`, `make count` | synthesis and cell counts by unit |
| `make place` | floorplan, pins, power grid, scan swap, placement and stitching |
| `make finish`, `make gds` | clock trees, routing, extraction of the routed layout, threshold swap, final views and the GDS |
| `make kit-update`, `make check-rc`, `make banned-count`, `make eco-measure` | the updated kit, its RC check, banned instances of a database, and the frozen design timed under the update |
| `make eco`, `make eco-checks` | the ECO with its GDS and changed-instance report; no banned instance, macros and supply wiring as frozen |
| `make hold-breakdown` | hold and port buffers by endpoint class |
| `make hold-measure` | every repair of the frozen flow traced for the hold cells it adds, and hold compared end by end between the flow's views and sign-off's parasitics (`MEASURE_SPEF`) |
| `make layout-picture`, `make picture` | the floorplan picture above; placement picture |
| `make scan-shift`, `make xprop`, `make slvt`, `make idle-power`, `make port-skew`, `make own-checks` | own checks of scan chains, unknowns after reset, SLVT share, idle power and port-register skew, all of them; `make eco-own-checks` runs them on the ECO database |
| `make rtl-strict`, `make rtl-strict-cases` | the RTL in a standard-strict compiler at three and eight windows, and a faulted copy that it must refuse |
| `make egress-store`, `make egress-store-cases` | directed bench of the two egress stores, and the faulted copies that must fail it |
| `make sim-verilator`, `make sim` | the twelve bench run entries in Verilator and in the four-state simulator |
| `make views` | hand-off views of both levels: GDS, LEF, netlist, SPEF and Liberty for SS and FF, SDC by mode, pin order |
| `make function` | sign-off checks that need only the sources |
| `make model` | protocol models (outside CI) |
| `make signoff` | both levels to the GDS and views, a whole sign-off run of each, then the own checks of each |
| `make base-compare`, `make base-md5` | the base netlist and both base DEFs against `runs/base_layout.md5` (`route-k4`, `eco-k4`), bit for bit; the second writes that file |
| `make w8-TARGET` | any target above on the eight-window derivative, such as `w8-finish`, `w8-gds`, `w8-own-checks`, `w8-check-banned`; `w8-level-signoff` builds its GDS, runs its whole sign-off and its own checks |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `rtl/seginus_dma.v` |
| `tb/` | self-checking testbench, reference model and the bench's SRAM models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | layout scripts, one per stage, their settings, and the derivative's settings (`seginus_dma_w8.tcl`, `.mk`) |
| `designs/` | the derivative's design file, which gives `DMA_WINDOWS=8` |
| `eco/` | the kit update, its measurement, the ECO stage and its checks |
| `tools/` | tool commands, synthesis script, equivalence job and tool versions |
| `signoff/` | sign-off configuration of the three levels, locked limits and the pending list |
| `model/` | protocol models |
| `scripts/`, `tests/cases/` | own checks and the bad inputs that show them failing |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
