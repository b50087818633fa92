# Seginus-dma sign-off, kit-update ECO
include = ["signoff/seginus_dma_eco.limits.toml", "signoff/seginus_dma.common.toml", "signoff/seginus_dma.power.toml"]
name = "seginus_dma_eco"
design = "design.json"
patience = 3

# The RTL is unchanged, so the frozen synthesized netlist stays the reference
[files]
synth = "build/seginus_dma/synth/seginus_dma.v"
def = "build/seginus_dma_eco/final.def"
gds = "build/seginus_dma_eco/final.gds"

# Every corner is extracted with the updated rules
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# The ECO swaps and sizes cells, adds buffers and lays the fillers anew, so placement (every start cell in
# its place) and base_layers (a metal-only change) are left out. The clock tree is kept: the repairs hold its
# buffers, clock gates and nets, and no banned master sits on it, so its cells, places and sinks stay.
[frozen]
start = "build/seginus_dma/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "late kit update applied as an ECO on the signed-off layout, whose outline, pins and logic stay"
