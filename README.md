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
update by ECO.

![Floorplan of the routed frozen design](doc/images/layout.png)

*Routed frozen design of run `route-i2`, drawn by `make layout-picture`:
the SRAMs of replay bank 0 (B0) in the north, bank 1 (B1) in the south, each
with eight data lanes (L0 to L7), a check macro (chk) and a descriptor macro
(desc); standard cells shaded by unit. The ECO keeps this floorplan.*

**Status: release 1.1, made from commit e8a7d12.** Both levels give
SIGNOFF PASS in whole sign-off runs with `--record` (`whole-5` for
`seginus_dma`, `whole-eco-2` for `seginus_dma_eco`) and with `--release`
(`release-2`, `release-eco-2`), and the own checks of both levels pass.
A dry run of `.ci/run` in a clean clone of commit 9a9a339 (docs only
against e8a7d12) rebuilt both databases bit for bit. One `make signoff` from a clean
checkout of the release commit is still to run. Nothing of the
specification is open; open are that run, the ready ports' margin asked of
this release, and one flow check in `signoff/pending` (below).

Figures come from the runs named in each row: `route-i2` and `whole-5` for
the frozen level (commit 25b9e70), `eco-i2` and `whole-eco-2` for the ECO
level (commit 62c1e70), and the own checks on each with the parasitics of
its whole run. Both commits build the same databases as the release commit.
The run records are in `runs/`: *Hold recovery* (release 1.1), *Closure of
the frozen design*, *Kit-update ECO*, *Power figures*, *Release 1.0*,
*Release 1.1* and the run table *Runs*.

## Targets against results

| Target | Specification | `seginus_dma` (frozen kit) | `seginus_dma_eco` (updated kit) |
|---|---|---|---|
| Setup at SS with 5% OCV, both modes | WNS >= 0 | +18.3 ps (`whole-5`) | +10.7 ps (`whole-eco-2`) |
| Hold at FF, both modes | WNS >= 0 | +2.3 ps (`whole-5`) | +2.5 ps (`whole-eco-2`) |
| Banned cells of the kit update | none in the ECO | 745 (not banned on this kit) | 0 (`make eco-checks`) |
| Skew at port registers | 5% of the period | `clk` 21.6 ps, `hclk` 3.4 ps (own check) | `clk` 23.2 ps, `hclk` 4.0 ps (own check) |
| Insertion delay at port registers, SS | reported | `clk` 294.4 to 335.7 ps, `hclk` 161.8 to 167.8 ps | `clk` 300.6 to 345.6 ps, `hclk` 165.0 to 171.5 ps |
| SLVT share | at most 32% of cells | 3.2% | 6.2% |
| Static IR drop per rail | at most 3% | VDD 1.78%, VSS 1.71% (`whole-5`) | VDD 1.79%, VSS 1.72% (`whole-eco-2`) |
| Idle standard-cell power | at most 15% of full load | 6.81% (1.914 of 28.119 mW) | 7.56% (2.221 of 29.371 mW) |
| Power, full load, sign-off | reported | 158.81 mW: 28.34 mW of standard cells, 130.47 mW of SRAMs (estimate) | 160.26 mW: 29.60 mW of standard cells, 130.65 mW of SRAMs (estimate) |
| Failover latency | at most 14 cycles | 11 cycles (bench `failover`) | the same netlist function |
| Sustained ingress | 1000 lines per 1000 cycles | 1000 (bench `workload`) | the same |
| Slot update | both acknowledgment ports in one cycle | one read-modify-write cycle (bench `ack_race`) | the same |
| Size | about 80,000 placed cells (ceiling 160,000) | 82,779 placed (corrected plan: about 83,000) | 84,277 placed: 1,498 added by the ECO |
| Outline | 1.3 : 1 at 62%, die at most 50,430 um² | 197.424 x 255.420 um, 50,426 um², 61.98% | the same (frozen) |
| Router violations | none | 0 | 0 |
| Coverage | 90% of lines and branches | 100%, 100% | the same bench |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (`whole-5`) | 29 of 30, 20 of 20 (`whole-eco-2`) |

The SRAM power is the kit's typical-only view plus the specification's 3 and
5 mW per macro, which sign-off adds to it, so SRAM figures are estimates
(*Power figures*). The own check's power analysis runs in the layout tool
since release 1.1 (`tools/README.rst`).

## Release 1.1

Made from commit e8a7d12; the release record is *Release 1.1* in
`runs/`. It delivers the same parts as release 1.0 (below), rebuilt on a
frozen database with fewer hold cells.

What changed against release 1.0, and what it gained (*Hold recovery*):

- Every hold repair of the frozen flow pads only the ends under its margin.
  The margin on the routed design is 6 ps, from an end-by-end correlation of
  the flow's extraction with sign-off's parasitics; the estimates before
  routing take 5 ps, and the SRAM inputs keep 20 and 10 ps more. The hold
  repairs time the core's input ports as sign-off times them at FF alone.
  Hold cells fell from 10,721 to 4,475 and placed cells from 89,087 to
  82,779 (-7.1%); standard-cell area fell from 16,098 to 15,762 um², and
  full-load leakage of the standard cells from 0.630 to 0.598 mW. Hold at
  sign-off is now +2.3 ps where it was +9.0 ps.
- The threshold swap and the flow's final report time the routed layout
  with the parasitics of sign-off's extractor (new stage `extract`), after
  a path that the flow's own extraction put at +24.3 ps came out at
  -3.0 ps at sign-off.
- The ECO repairs hold on the same routed margin, on the new frozen
  database: 1,498 cells added, 5,860 resized, 66 moved, against 1,556,
  5,839 and 31 in release 1.0.
- The kit-update measurement on the new frozen database leaves the ready
  ports at +15.3 (`ae_ready`) and +18.2 ps (`pe_ready`) with no repair,
  where `route-h6` kept +21.7 and +31.3 ps (below, open).
- `make hold-measure` traces every repair of the frozen flow and compares
  hold end by end between the flow's views and sign-off's parasitics.
- The idle-power analysis runs in the layout tool; the Makefile calls the
  equivalence proof by its neutral target name.

Release 1.0 stays rebuildable: check out commit a333044 and run
`make signoff` (or `make finish gds eco views`); its figures and runs are in
*Release 1.0* and *Closure of the frozen design*.

The release delivers, for one block used eight times:

- the RTL (`rtl/`, top `seginus_dma`, `WINDOWS` = 3) and its self-checking
  bench with the reference model (`tb/`, unchanged since release 1.0);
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

- The frozen design `seginus_dma` of release 1.1: SIGNOFF PASS with
  `--record` (`whole-5`) and with `--release` (`release-2`); own checks
  passing on it (scan shift 16 of 16 chains, four-state reset, SLVT share,
  idle power, port-register skew).
- The kit-update ECO `seginus_dma_eco` on it: SIGNOFF PASS with `--record`
  (`whole-eco-2`) and with `--release` (`release-eco-2`); its own checks
  passing (no banned instance; macros and supply wiring as frozen; the
  frozen level's own checks on its database).
- The hold recovery: 58% fewer hold cells, measured and recorded in
  *Hold recovery*, with review row R25.
- CI: both levels' layouts, the ECO's equivalence proof and early sign-off
  (28 minutes from a clean clone with an empty HOME, beside a whole sign-off
  run, at commits 3e2356e and 9a9a339; the second rebuilt both DEFs bit for
  bit as `route-i2` and `eco-i2`).

Open:

- `make signoff` from a clean checkout of the release commit with an empty
  HOME has not run for release 1.1; release 1.0's (`signoff-1`) passed. It
  takes about two and a quarter hours after a whole rebuild.
- The ready ports' margin for the kit update is smaller than on
  `route-h6`: with every banned cell swapped and the updated RC and no
  repair, `ae_ready` keeps +15.3 ps and `pe_ready` +18.2 ps (`measure-i2`),
  against +21.7 and +31.3 ps on `route-h6`. Both stay above zero, so the
  ECO needs no slack that a port path cannot give, and sign-off of the ECO
  level passes; but the margin asked of this release was not kept. Asking
  the repairs for 25 ps more instead of 15 on those ports (`route-i3`) made
  the setup repair stop further short, and was not kept.
- `flow_hold_place` in `signoff/pending`: the flow's own check of hold after
  placement reads -9.4 ps with ideal clocks (runs `route-h6` and `route-i2`,
  whose placement is the same). Hold is repaired after the clock tree, and
  sign-off passes hold on both levels; the row is not a sign-off item.

Weaknesses, listed and not hidden:

- One mutant of 30 survives on both levels: a window clock gate's test
  enable held at 1 changes no register that the bench can see (*Design
  review*, R22).
- SRAM power is an estimate on a typical-only model, and sign-off's total
  counts the SRAMs twice (*Power figures*).
- Hold at sign-off is +2.3 ps on the frozen level: the routed margin covers
  the measured difference between the flow's extraction and sign-off's
  parasitics at the ends near it (up to 3 ps under 20 ps of slack, 6 ps
  under 30 ps), with little more in hand. A later change of the extraction
  or of the repairs needs the correlation measured again (`make
  hold-measure`).
- The port delays count from a register that the constraints pick by its
  clock arrival, and the flow, with both corners loaded, picks another one
  than sign-off does at each corner; its port paths then move by several ps
  each time the constraints are read (*Hold recovery*). The flow allows for
  it at hold with 8 ps at the input ports; at setup it is not allowed for.

## Building and testing

The test command is:

```
make ci
```

It runs the sign-off function checks on the RTL (design, bench, coverage and
mutants), synthesis and the layout flow through detailed routing, the early
sign-off run on the placed design, the equivalence proof of the routed
netlist, the floorplan and scan check, the check of slack, overflow and router
and antenna violations against `signoff/pending`, and then the ECO on the
routed database, the equivalence proof of its netlist, the early sign-off run
of the ECO level and the ECO's own checks. `.ci/run` calls it.

The project needs the machine's `signoff` command, which is its sign-off, and
the tools listed in `tools/README.rst` (synthesis, place and route,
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
| `make sim-verilator`, `make sim` | the twelve bench run entries in Verilator and in the four-state simulator |
| `make views` | hand-off views of both levels: GDS, LEF, netlist, SPEF and Liberty for SS and FF, SDC by mode, pin order |
| `make function` | sign-off checks that need only the sources |
| `make model` | protocol models (outside CI) |
| `make signoff` | both levels to the GDS and views, a whole sign-off run of each, then the own checks of each |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `rtl/seginus_dma.v` |
| `tb/` | self-checking testbench, reference model and the bench's SRAM models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | layout scripts of the frozen level, one per stage, and their settings |
| `eco/` | the kit update, its measurement, the ECO stage and its checks |
| `tools/` | tool commands, synthesis script, equivalence job and tool versions |
| `signoff/` | sign-off configuration of both levels, locked limits and the pending list |
| `model/` | protocol models |
| `scripts/`, `tests/cases/` | own checks and the bad inputs that show them failing |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table and run records |
