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
(first pass, not released).

![Floorplan of the routed frozen design](doc/images/layout.png)

*Routed frozen design of run `route-j3`, drawn by `make layout-picture`:
the SRAMs of replay bank 0 (B0) in the north, bank 1 (B1) in the south, each
with eight data lanes (L0 to L7), a check macro (chk) and a descriptor macro
(desc); standard cells shaded by unit. The ECO keeps this floorplan.*

**Status: release 1.2 is made from commit 7958af7 and signed off in full.**
Both levels give SIGNOFF PASS with `--record` (`whole-6`, `whole-eco-3`),
with `--release` (`release-3`, `release-eco-3`) and in one `make signoff`
from a clean clone of 7958af7 with an empty HOME (`signoff-3`), and the own
checks of both levels pass. Release 1.2 keeps the hold-cell recovery of
release 1.1 and restores the ready ports' margin under the kit update,
which release 1.1 had lost. Nothing of the specification is open; open is
one flow check in `signoff/pending` (below).

**The eight-window derivative `seginus_dma_w8` has had its first full pass**
at commit a98f0ca: RTL frozen with no change for eight windows, outline
frozen (die 216.486 x 280.800 um, 60,789 um², core 212.166 x 276.480 um at
61.77% starting utilization), routed to GDS (`route-w8a`) and taken through
a whole sign-off run (`whole-w8a`), in which 28 checks pass and the record
check, which needs a run with `--record`, fails and stands in
`signoff/pending`. Its own checks pass. Its closure and release as 1.3 come
next; release 1.2 stays the release. The base rebuilds bit for bit as
release 1.2 (`make base-compare`, `base-r13`, `ci-5`), also on a new
machine (`base-r14`, `ci-6`).

Figures come from the runs named in each row: `route-j3` and `whole-6` for
the frozen level, `eco-j3` and `whole-eco-3` for the ECO level, all built at
commit 40ef3d5 (`whole-6` ran at 1cce94e and `whole-eco-3` at e5a4f3e,
which add only records and the layout picture to it), and the own checks on
each with the parasitics of its whole run. Release 1.2's commit 7958af7
adds only the directed egress-store bench and records to 40ef3d5, and
rebuilds both databases bit for bit (`ci-4`, `signoff-3`). The run records are in `runs/`: *Ready-port margin* (release 1.2),
*Hold recovery* and *Release 1.1*, *Closure of the frozen design*,
*Kit-update ECO*, *Power figures*, *Release 1.0* and the run table *Runs*.
The derivative's figures come from `route-w8a` and `whole-w8a` at commit
a98f0ca and its own checks with that run's parasitics, recorded in
*Eight-window derivative, first pass*.

## Targets against results

| Target | Specification | `seginus_dma` (frozen kit) | `seginus_dma_eco` (updated kit) | `seginus_dma_w8` (updated kit, first pass) |
|---|---|---|---|---|
| Setup at SS with 5% OCV, both modes | WNS >= 0 | +22.1 ps (`whole-6`) | +15.4 ps (`whole-eco-3`) | +8.0 ps (`whole-w8a`) |
| Hold at FF, both modes | WNS >= 0 | +3.8 ps (`whole-6`) | +3.8 ps (`whole-eco-3`) | +1.8 ps (`whole-w8a`) |
| Setup from the ready ports under the kit update, no repair | keep release 1.0's +21.7 and +31.3 ps | `ae_ready` +26.6 ps, `pe_ready` +42.1 ps (`measure-j3`) | n/a (the ECO repairs them) | n/a (built on the updated kit) |
| Banned cells of the kit update | none in the ECO | 883 (not banned on this kit) | 0 (`make eco-checks`) | 0 (`make w8-check-banned`) |
| Skew at port registers | 5% of the period | `clk` 19.3 ps, `hclk` 6.9 ps (own check) | `clk` 21.3 ps, `hclk` 7.3 ps (own check) | `clk` 25.2 ps, `hclk` 11.3 ps (own check) |
| Insertion delay at port registers, SS | reported | `clk` 282.8 to 321.4 ps, `hclk` 165.1 to 176.1 ps | `clk` 288.5 to 329.4 ps, `hclk` 168.1 to 179.7 ps | `clk` mean 364.8 ps, `hclk` mean 163.7 ps |
| SLVT share | at most 32% of cells | 3.3% | 2.4% | 1.9% |
| Static IR drop per rail | at most 3% | VDD 1.75%, VSS 1.94% (`whole-6`) | VDD 1.76%, VSS 2.02% (`whole-eco-3`) | VDD 2.68%, VSS 1.64% (`whole-w8a`) |
| Idle standard-cell power | at most 15% of full load | 6.65% (1.920 of 28.875 mW) | 6.38% (1.880 of 29.486 mW) | 8.94% (3.028 of 33.892 mW) |
| Power, full load, sign-off | reported | 159.64 mW: 29.11 mW of standard cells, 130.53 mW of SRAMs (estimate) | 160.43 mW: 29.72 mW of standard cells, 130.72 mW of SRAMs (estimate) | 165.36 mW: 34.07 mW of standard cells, 131.29 mW of SRAMs (estimate) |
| Failover latency | at most 14 cycles | 11 cycles (bench `failover`) | the same netlist function | 11 cycles uncontended; 18 with all eight windows at once (bound 21) |
| Sustained ingress | 1000 lines per 1000 cycles | 1000 (bench `workload`) | the same | 1000 (bench `workload`, eight windows) |
| Slot update | both acknowledgment ports in one cycle | one read-modify-write cycle (bench `ack_race`) | the same | one read-modify-write cycle (bench `ack_race`) |
| Size | about 80,000 placed cells (ceiling 160,000) | 80,632 placed (corrected plan: about 81,000) | 80,652 placed: 20 added by the ECO | 122,034 placed (estimate about 126,000, ceiling 252,000) |
| Outline | 1.3 : 1 at 62%, die at most 50,430 um² | 197.424 x 255.420 um, 50,426 um², 61.98% | the same (frozen) | 216.486 x 280.800 um, 60,789 um², 61.77% (frozen; goal to come) |
| Router violations | none | 0 | 0 | 0 |
| Coverage | 90% of lines and branches | 100%, 100% | the same bench | 100%, 100% (`whole-w8a`) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (`whole-6`) | 29 of 30, 20 of 20 (`whole-eco-3`) | 26 of 30, 18 of 20 (`whole-w8a`) |

The SRAM power is the kit's typical-only view plus the specification's 3 and
5 mW per macro, which sign-off adds to it, so SRAM figures are estimates
(*Power figures*). The ready ports' margin is the one figure that no check
of sign-off judges: `make eco-measure` times the frozen database under the
updated kit with every banned instance swapped and no repair.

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

- Release 1.2 (7958af7): SIGNOFF PASS on both levels with `--record`, with
  `--release` and in `make signoff` from a clean clone with an empty HOME
  (`signoff-3`, 119 minutes, both DEFs rebuilt bit for bit); the own checks
  of both levels pass in each.
- Release 1.1 (e8a7d12): the same steps, all passed (`whole-5`,
  `whole-eco-2`, `release-2`, `release-eco-2`, `signoff-2`).
- The frozen design `seginus_dma`: SIGNOFF PASS with `--record`
  (`whole-6`) and with `--release` (`release-3`); own checks passing on it (scan shift 16 of 16 chains,
  four-state reset, SLVT share, idle power, port-register skew).
- The kit-update ECO `seginus_dma_eco` on it: SIGNOFF PASS with `--record`
  (`whole-eco-3`) and with `--release` (`release-eco-3`); its own checks passing (no banned instance; macros and
  supply wiring as frozen; the frozen level's own checks on its database).
- The ready ports' margin under the kit update, restored above release
  1.0's (`measure-j3`), with review row R26.
- CI: the directed egress-store bench, both levels' layouts, the
  equivalence proofs and early sign-off from a clean clone with an empty
  HOME: 28 minutes at commit 7958af7 beside a whole sign-off run (`ci-4`),
  which rebuilt both DEFs bit for bit as `route-j3` (MD5 2753c5da...) and
  `eco-j3` (MD5 201dbada...).

- The eight-window derivative's first pass: RTL and outline frozen,
  layout routed to GDS with 0 router violations (`route-w8a`), whole
  sign-off run with 28 checks passed (`whole-w8a`), equivalence proof, early
  sign-off, and own checks passing on it (scan shift 16 of 16, four-state
  reset, SLVT 1.9%, idle 8.94%, port skew, no banned instance, floorplan).
  Sign-off's memory: `slack`, `ir` and `gatesim` with four jobs peaked at
  14.9 GB (`mem-w8c`, all three passed) and the whole run at 8 jobs at
  43.0 GB, and the flat level was kept (*Eight-window derivative, first
  pass*).
- The base levels with the bench that takes the count from the design
  file: rebuilt bit for bit as release 1.2 (`make base-compare` in CI) and
  their function checks passed again (`function-r13` on the frozen level,
  `function-eco-r14` on the ECO level, mutants 29 of 30 and 20 of 20 on
  each).
- CI with the derivative: 40 minutes from a clean clone of a98f0ca with an
  empty HOME (`ci-5`), beside a whole sign-off run, and 44 minutes from a
  clean clone of 94fe266 on a new machine (`ci-6`); all three DEFs rebuilt
  bit for bit each time (`route-w8a` MD5 f8530140...).

Open:

- `seginus_dma_w8:record` in `signoff/pending`: the derivative has no row
  in `runs/signoff.csv` until a whole run with `--record` at its closure.
  It is the only check of `whole-w8a` that failed.
- Six mutants survive at eight windows (four of the whole draw, two of the
  control draw), each listed in the run record; each needs a better test
  in the derivative's closure.
- The derivative's die-area goal is not in its limits yet, and its hand-off
  views are not built; both come with its closure.
- `flow_hold_place_w8` in `signoff/pending`: -9.5 ps after placement with
  ideal clocks on `route-w8a`, repaired after the clock tree, as on the base.
- `flow_hold_place` in `signoff/pending`: the flow's own check of hold after
  placement reads -9.3 ps with ideal clocks (`route-j3`). Hold is repaired
  after the clock tree, and sign-off passes hold on both levels; the row is
  not a sign-off item.

Weaknesses, listed and not hidden:

- The derivative's margins are thin: setup +8.0 ps and hold +1.8 ps at
  sign-off, and VDD drop 2.68% of the 3% limit, at a clock buffer of the
  SRAM tree between bump rows (`whole-w8a`).
- Sign-off's whole run of the derivative needs about 43 GB at 8 jobs on a
  48 GB machine; nothing else heavy can run beside it.
- The testbench cannot see the reclaim arbiters, so eight offers a cycle is
  inferred from the acknowledgment timing; `failover_all` starts the
  round-robin only from window 0, since the ports cannot set another start.

- One mutant of 30 survives on both levels: a window clock gate's test
  enable held at 1 changes no register that the bench can see (*Design
  review*, R22).
- SRAM power is an estimate on a typical-only model, and sign-off's total
  counts the SRAMs twice (*Power figures*).
- Hold at sign-off is +3.8 ps on the frozen level: the routed margin covers
  the measured difference between the flow's extraction and sign-off's
  parasitics at the ends near it (up to 3 ps under 20 ps of slack, 6 ps
  under 30 ps), with little more in hand. A later change of the extraction
  or of the repairs needs the correlation measured again (`make
  hold-measure`).
- The register from which the port delays count is the one whose clock
  lies nearest the mean, and a small change of the layout can pick another
  whose late arrival differs by a few ps (2.6 ps in one run of
  *Ready-port margin*). The flow now times the ports from sign-off's pick at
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

It runs the sign-off function checks on the RTL (design, bench, coverage and
mutants), the directed egress-store bench and its faulted copies, synthesis and the layout flow through detailed routing, the early
sign-off run on the placed design, the equivalence proof of the routed
netlist, the floorplan and scan check, the check of slack, overflow and router
and antenna violations against `signoff/pending`, and then the ECO on the
routed database, the equivalence proof of its netlist, the early sign-off run
of the ECO level and the ECO's own checks. It then compares the base
netlist and both base DEFs with release 1.2 (`make base-compare`) and builds
the eight-window derivative through detailed routing with its early
sign-off, equivalence proof, floorplan and scan check and slack check.
`.ci/run` calls it.

The project needs the machine's `signoff` command, which is its sign-off, and
the tools listed in the tool notes (*Tools*, in the tools folder) (synthesis, place and route,
simulation, equivalence). Make `build/` a link to a folder outside the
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
| `make egress-store`, `make egress-store-cases` | directed bench of the two egress stores, and the faulted copies that must fail it |
| `make sim-verilator`, `make sim` | the twelve bench run entries in Verilator and in the four-state simulator |
| `make views` | hand-off views of both levels: GDS, LEF, netlist, SPEF and Liberty for SS and FF, SDC by mode, pin order |
| `make function` | sign-off checks that need only the sources |
| `make model` | protocol models (outside CI) |
| `make signoff` | both levels to the GDS and views, a whole sign-off run of each, then the own checks of each |
| `make base-compare` | the base netlist and both base DEFs against release 1.2, bit for bit |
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
