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

*Routed frozen design of run `route-h6`, drawn by `make layout-picture`:
the SRAMs of replay bank 0 (B0) in the north, bank 1 (B1) in the south, each
with eight data lanes (L0 to L7), a check macro (chk) and a descriptor macro
(desc); standard cells shaded by unit. The ECO keeps this floorplan.*

**Status: release 1.0, made from commit a333044.** Both levels give SIGNOFF
PASS in their release runs (`signoff run --release`: `release-1` for
`seginus_dma`, `release-eco-1` for `seginus_dma_eco`) and again in one
`make signoff` from a clean checkout of that commit (`signoff-1`), which
rebuilt both databases bit for bit and passed the own checks of both levels.
Nothing of the specification is open; one flow check stands in
`signoff/pending` (below).

Figures come from the runs named in each row: `route-h6` and `whole-4` for
the frozen level (commit 7111719), `eco-h6` and `whole-eco-1` for the ECO
level (commit cf3b146), and the own checks on each with the parasitics of its
whole run. Both commits build the same databases as a333044, and the release
runs and `signoff-1` gave the same figures. The run records are in `runs/`:
*Closure of the frozen design*, *Kit-update ECO*, *Power figures*,
*Release 1.0* and the run table *Runs*.

## Targets against results

| Target | Specification | `seginus_dma` (frozen kit) | `seginus_dma_eco` (updated kit) |
|---|---|---|---|
| Setup at SS with 5% OCV, both modes | WNS >= 0 | +19.4 ps (`whole-4`) | +9.4 ps (`whole-eco-1`) |
| Hold at FF, both modes | WNS >= 0 | +9.0 ps (`whole-4`) | +9.4 ps (`whole-eco-1`) |
| Banned cells of the kit update | none in the ECO | 863 (not banned on this kit) | 0 (`make eco-checks`) |
| Skew at port registers | 5% of the period | `clk` 21.1 ps, `hclk` 4.8 ps (own check) | `clk` 22.3 ps, `hclk` 4.6 ps (own check) |
| Insertion delay at port registers, SS | reported | `clk` 292.9 to 333.1 ps, `hclk` 158.0 to 165.2 ps | `clk` 298.6 to 341.4 ps, `hclk` 161.2 to 168.2 ps |
| SLVT share | at most 32% of cells | 3.4% | 5.9% |
| Static IR drop per rail | at most 3% | VDD 1.54%, VSS 1.70% (`whole-4`) | VDD 1.55%, VSS 1.71% (`whole-eco-1`) |
| Idle standard-cell power | at most 15% of full load | 6.88% (1.940 of 28.199 mW) | 7.56% (2.228 of 29.488 mW) |
| Power, full load, sign-off | reported | 158.94 mW: 28.46 mW of standard cells, 130.48 mW of SRAMs (estimate) | 160.42 mW: 29.76 mW of standard cells, 130.66 mW of SRAMs (estimate) |
| Failover latency | at most 14 cycles | 11 cycles (bench `failover`) | the same netlist function |
| Sustained ingress | 1000 lines per 1000 cycles | 1000 (bench `workload`) | the same |
| Slot update | both acknowledgment ports in one cycle | one read-modify-write cycle (bench `ack_race`) | the same |
| Size | about 80,000 placed cells (ceiling 160,000) | 89,087 placed (corrected plan: about 89,000) | 90,643 placed: 1,556 added by the ECO |
| Outline | 1.3 : 1 at 62%, die at most 50,430 um² | 197.424 x 255.420 um, 50,426 um², 61.98% | the same (frozen) |
| Router violations | none | 0 | 0 |
| Coverage | 90% of lines and branches | 100%, 100% | the same bench |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (`whole-4`) | 29 of 30, 20 of 20 (`whole-eco-1`) |

The SRAM power is the kit's typical-only view plus the specification's 3 and
5 mW per macro, which sign-off adds to it, so SRAM figures are estimates
(*Power figures*). The own check's full-load figure is 0.9% under
sign-off's standard cells on the same window.

## Release 1.0

Made from commit a333044; the release record is *Release 1.0* in `runs/`.
It delivers, for one block used eight times:

- the RTL (`rtl/`, top `seginus_dma`, `WINDOWS` = 3) and its self-checking
  bench with the reference model (`tb/`);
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

- The frozen design `seginus_dma`: SIGNOFF PASS with `--record` (`whole-4`),
  with `--release` (`release-1`) and in `signoff-1`; own checks passing on
  it (scan shift 16 of 16 chains, four-state reset, SLVT share, idle power,
  port-register skew). Hold and port buffers were cut from 15,554 to 10,721
  cells, and the egress ready ports keep the margin that the kit update
  takes (*Closure of the frozen design*).
- The kit-update ECO `seginus_dma_eco`: the updated kit derived by script,
  the ECO stage in `make eco`, SIGNOFF PASS with `--record` (`whole-eco-1`),
  with `--release` (`release-eco-1`) and in `signoff-1`; its own checks
  passing (no banned instance; macros and supply wiring as frozen; the
  frozen level's own checks on its database).
- CI: both levels' layouts, the ECO's equivalence proof and early sign-off
  (about 23 minutes alone on this machine, 30 beside a sign-off run).

Open:

- `flow_hold_place` in `signoff/pending`: the flow's own check of hold after
  placement reads -9.4 ps with ideal clocks (run `route-h6`). Hold is
  repaired after the clock tree, and sign-off passes hold on both levels;
  the row is not a sign-off item.

Weaknesses, listed and not hidden:

- One mutant of 30 survives on both levels: a window clock gate's test
  enable held at 1 changes no register that the bench can see (*Design
  review*, R22).
- SRAM power is an estimate on a typical-only model, and sign-off's total
  counts the SRAMs twice (*Power figures*).
- The hold repair pads scan and flop ends that already meet the margin: in
  the ECO, a repair of the missed ends only took 3 buffers where a plain
  repair took 2,687. A frozen hold repair of that kind could cut hold cells
  further, and would need both levels signed off again.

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
| `make finish`, `make gds` | clock trees, routing, threshold swap, final views and the GDS |
| `make kit-update`, `make check-rc`, `make banned-count`, `make eco-measure` | the updated kit, its RC check, banned instances of a database, and the frozen design timed under the update |
| `make eco`, `make eco-checks` | the ECO with its GDS and changed-instance report; no banned instance, macros and supply wiring as frozen |
| `make hold-breakdown` | hold and port buffers by endpoint class |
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
