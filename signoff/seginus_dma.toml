# Seginus-dma sign-off, frozen kit
include = ["signoff/seginus_dma.limits.toml", "signoff/seginus_dma.common.toml", "signoff/seginus_dma.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/seginus_dma/synth/seginus_dma.v"
def = "build/seginus_dma/final.def"
gds = "build/seginus_dma/final.gds"
