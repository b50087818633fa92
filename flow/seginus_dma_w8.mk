# Eight-window derivative

# Synthesis at eight windows on the updated kit
SYNTH_LEVEL := seginus_dma_w8
SYNTH_DEFINES := DMA_WINDOWS=8
SYNTH_RC := build/kit_update/set_rc.tcl
SYNTH_DERATE := 0.03
SYNTH_BANNED := build/kit_update/banned.txt

# Layout on the updated kit
FLOW_BUILD := build/seginus_dma_w8
FLOW_PLATFORM := build/kit_update/platform
LEVEL_SETTINGS := flow/seginus_dma_w8.tcl
LEVEL_BANNED := build/kit_update/banned.txt
FLOW_LEVEL_INPUTS := flow/seginus_dma_w8.tcl build/kit_update/banned.txt build/kit_update/set_rc.tcl
LAYOUT_RUN := route-w8e

# Sign-off and the equivalence proof
CONFIG := signoff/seginus_dma_w8.toml
EQ_NETLIST := build/seginus_dma_w8/final.v
SIGNOFF_OUT := build/signoff/w8
CHECK_SLACK_LEVEL := --level w8
LAYOUT_PICTURE := doc/images/layout_w8.png

# Own checks on the derivative's routed database
CHECKS_BUILD := build/checks_w8
LEVEL_LIMITS := signoff/seginus_dma_w8.limits.toml
LEVEL_DEFINES := DMA_WINDOWS=8

# Testbench at eight windows
TB_DEFINES := DMA_WINDOWS=8
TB_BUILD := build/tb_w8
