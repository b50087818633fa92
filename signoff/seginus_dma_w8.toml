# Seginus-dma sign-off, eight-window derivative on the updated kit
include = ["signoff/seginus_dma_w8.limits.toml", "signoff/seginus_dma.common.toml", "signoff/seginus_dma_w8.power.toml"]
design = "designs/seginus_dma_w8.json"
patience = 3

[files]
synth = "build/seginus_dma_w8/synth/seginus_dma.v"
def = "build/seginus_dma_w8/final.def"
gds = "build/seginus_dma_w8/final.gds"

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
