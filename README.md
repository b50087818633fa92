# seginus-dma

Seginus-dma is the failover replay DMA engine of one host-facing x16 port of a
multi-host PCIe switch. It takes host writes as 64-byte lines at one line per
cycle, gives each a sequence number in its destination window, forwards it on
the primary egress and keeps a copy in a SEC-DED protected replay buffer
(18 SRAMs) with a descriptor store (2 SRAMs) until the destination confirms or
flushes it. When a window's link drops, the engine sends every open write of
that window again, in sequence order, on the alternate egress through the
window's translated address range. Registers sit behind a 32-bit AHB-Lite
target. The block is one flat level, `seginus_dma`, in ASAP7 at 1.125 GHz,
built with `WINDOWS` = 3 destination windows.

![Routed layout](doc/images/layout.png)

*Routed layout of run `route-g1`, drawn by `make final-picture` and scaled to
400 pixels. Bank 0 of the replay buffer fills the north part, bank 1 the south
part, and the datapath runs west to east through the middle band.*

**Status: frozen design signed off, kit-update ECO open.** The whole
sign-off run `whole-3` on the routed design of `route-g1` gives SIGNOFF PASS
(it records `runs/signoff.csv`), and every own check passes. The run before
it, `whole-2` (record in `runs/second_signoff.rst`), passed every check but
the record. The job is not done until the ECO database signs off on the
updated kit too, and the frozen design keeps 17.4 ps of the 20 ps setup
margin planned for that ECO. Figures below come from commit `be1d196` (runs
`route-g1`, `whole-2`, `whole-3`, the own checks on `route-g1` and the bench
runs of that commit) unless the row names another run.

**RTL freeze** was declared at commit `3049bcd`. Three RTL changes followed,
each with its reason: the reset generation (review item R16, a failing case
of the second review), root clock gates for the free maps and the counters
(the idle power breakdown of `route-w3`) and the egress ready paths (setup
miss of 7.2 ps at SS in the first flow run of the generation RTL). The
floorplan sized the core from the cell area until then, so these changes
moved the outline given at freeze (die 197.316 x 255.150 um) by a few rows and
sites. The outline of the signed-off design is now fixed in the layout
settings and no longer follows the netlist: die 197.424 x 255.420 um
(50,426 um²), core 193.104 x 251.100 um (48,488 um²), 61.98% starting
utilization.

## Targets against results

| Target | Specification | Result | Run |
|---|---|---|---|
| Setup, SS with 5% OCV, both modes | WNS >= 0 | +17.4 ps | `whole-2` |
| Hold, FF, both modes | WNS >= 0 | +8.4 ps | `whole-2` |
| Setup margin kept for the kit update | 20 ps at SS | +17.4 ps (pending) | `whole-2` |
| Skew at port registers | 5% of the period or 30 ps | sign-off clocks check passes; own check 17.5 ps (`clk`), 4.2 ps (`hclk`) | `whole-2`, `route-g1` |
| Insertion delay at port registers, SS | reported | `clk` 295 to 327 ps (mean of all registers 310 ps), `hclk` 145 to 152 ps | own check, `route-g1` |
| SLVT share | at most 32% of cells | 5.7% (own check) | `route-g1` |
| Static IR drop per rail | at most 3% | VDD 1.75%, VSS 2.21%, fed at 20 bumps per rail on a 50 um pitch | `whole-2` |
| Idle standard-cell power | at most 15% of full load | 7.68% (idle 2.418 mW, full 31.476 mW, sign-off parasitics at SS) | own check on `route-g1` |
| Failover latency | at most 14 cycles | 11 cycles | bench `failover` |
| Sustained ingress | 1000 lines per 1000 cycles | 1000 | bench `workload` |
| Slot update | both acknowledgment ports in one cycle | one read-modify-write cycle per slot | bench `ack_race` |
| Size | about 80,000 placed cells (ceiling 160,000) | 96,747 routed, about 16,000 of them hold and port buffers | `route-g1` |
| Outline | 1.3 : 1 at 62% | core 193.1 x 251.1 um (1.300 : 1), 61.98% at the floorplan | `route-g1` |
| Router violations | none | 0 | `route-g1` |
| Coverage | 90% of lines and branches | passes (sign-off coverage check) | `whole-2` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `whole-2` |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
(`doc/interface.rst`), the review table with the six cases of the second
review (`doc/design_review.rst`, R14 to R19), the integration notes, the
protocol models (`make model`), the RTL and its testbench (twelve run
entries, 19 tests, all pass), constraints for `func` and `shift`, the layout
flow from synthesis to the GDS with scan stitched into 16 chains, the hand-off
views (`make views`), and the own checks (scan shift, four-state reset, SLVT
share, idle power, port-register skew and insertion delay), which all pass on
`route-g1`. The routed netlist is proved equal to the RTL.

Open (the first two stand in `signoff/pending`):

- the setup margin of 20 ps that the frozen design should keep for the kit
  update: 17.4 ps at sign-off, set by `ae_ready` and `pe_ready`, each of
  which enables 640 output flops with 445 ps of the period spent outside;
- hold after placement with ideal clocks (repaired after the clock tree);
- the kit-update ECO.

Weaknesses found and not yet answered: four mutants survive (a free-map
compare stuck at 1 that leaks lines but cannot exhaust a bank with three
windows, idle reads of bank 1, a clock gate's test enable stuck at 1, and one
bit of the status copy of `ECC_CORRECTED`), and one control mutant (the reset
value of the flag that marks a core reset for the generation) survives. The
placed cell count is about 20% over the planned 80,000, mostly hold buffers.

## Building and testing

The test command is:

```
make ci
```

It runs the sign-off function checks on the RTL (design, bench, coverage and
mutants), synthesis and the layout flow through detailed routing, the early
sign-off run on the placed design, the equivalence proof of the routed
netlist, the floorplan and scan check, and the check of slack, overflow and
router and antenna violations against `signoff/pending`. `.ci/run` calls it.

The project needs the machine's `signoff` command, which is its sign-off, and
the tools listed in `tools/README.rst` (synthesis, place and route,
simulation, equivalence). Make `build/` a link to a folder outside the
checkout if you want results to survive a new checkout; every stage is redone
only when the content of its inputs changes.

| Target | What it does |
|---|---|
| `make synth`, `make count` | synthesis and cell counts by unit |
| `make place` | floorplan, pins, power grid, scan swap, placement and stitching |
| `make finish`, `make gds` | clock trees, routing, final views and the GDS |
| `make picture`, `make final-picture` | layout pictures |
| `make scan-shift`, `make xprop`, `make slvt`, `make idle-power` | own checks of scan chains, unknowns after reset, SLVT share and idle power |
| `make sim-verilator`, `make sim` | the twelve bench run entries in Verilator and in the four-state simulator |
| `make port-skew`, `make own-checks` | port-register skew and insertion delay; every own check |
| `make views` | hand-off views: GDS, LEF, netlist, SPEF and Liberty for SS and FF, SDC by mode, pin order |
| `make function` | sign-off checks that need only the sources |
| `make model` | protocol models (outside CI) |
| `make signoff` | layout to the GDS and views, whole sign-off run, then the own checks |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `rtl/seginus_dma.v` |
| `tb/` | self-checking testbench and reference model; `tb/runs.txt` lists the runs |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | tool commands, synthesis script, equivalence job and tool versions |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `model/` | protocol models |
| `scripts/`, `tests/cases/` | own checks and the bad inputs that show them failing |
| `doc/` | specification, interface, review table |
| `runs/` | run table and run records |
