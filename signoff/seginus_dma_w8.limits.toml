# seginus_dma_w8: the specification's limits for the eight-window derivative on the updated kit
kind = "block"
kit = "asap7"

# ceiling: twice the estimated 126,000 placed cells at eight windows
cells = 252000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power and IR at the slow corner, with SRAM power at full rate
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# clocks: scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# clocks: functional, core at 1.125 GHz and fabric at 400 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# west edge: write ingress
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# east edge: both egress streams, both acknowledgment streams, link state
[[timing.port]]
name = ["pe_*", "ae_*", "pa_*", "aa_*", "link_up*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# south edge: AHB-Lite target and interrupt
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# test and reset pins in functional mode: half of their clock's period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained ingress throughput: one line per cycle
[[goal]]
figure = "bench_lines_per_kcycle"
min = 1000

# failover latency without contention
[[goal]]
figure = "bench_max_failover_cycles"
max = 14

# outline at RTL freeze (route-w8a): die 216.486 x 280.800 um, 1.3 : 1 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 60790
