# Seginus-dma functional mode

# Clocks
set core_period 888
set fabric_period 2500

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Hold scan enable low, so that every flop loads its functional input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Hold test mode low, so that the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays carry 10% instead of the 5% of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# West edge: write ingress
set west_inputs [get_ports {in_valid in_header[*] in_data[*]}]
set west_port_max 355
set_input_delay {*}$core_outside -min 0 $west_inputs
set_input_delay {*}$core_outside -max $west_port_max $west_inputs
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]
set_output_delay {*}$core_outside -max $west_port_max [get_ports in_ready]

# East edge: egress streams, acknowledgments and link state
set east_inputs [get_ports {pe_ready ae_ready pa_valid pa_ack[*] aa_valid aa_ack[*] link_up[*]}]
set east_outputs [get_ports {pe_valid pe_header[*] pe_data[*] ae_valid ae_header[*] ae_data[*] pa_ready aa_ready}]
set east_input_max 445
set east_output_max 400
set_input_delay {*}$core_outside -min 0 $east_inputs
set_input_delay {*}$core_outside -max $east_input_max $east_inputs
set_output_delay {*}$core_outside -min 0 $east_outputs
set_output_delay {*}$core_outside -max $east_output_max $east_outputs

# South edge: AHB-Lite target, fabric reset and interrupt
set south_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] hresetn}]
set south_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set fabric_port_max 1100
set_input_delay {*}$fabric_outside -min 0 $south_inputs
set_input_delay {*}$fabric_outside -max $fabric_port_max $south_inputs
set_output_delay {*}$fabric_outside -min 0 $south_outputs
set_output_delay {*}$fabric_outside -max $fabric_port_max $south_outputs

# Core reset
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports rst_n]

# Test pins
# Scan enable and test mode reach the registers of both clocks, so they are timed against both.
set mode_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 $mode_inputs
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $mode_inputs
set_input_delay {*}$fabric_outside -min 0 -add_delay $mode_inputs
set_input_delay {*}$fabric_outside -max [expr {0.5 * $fabric_period}] -add_delay $mode_inputs

# A scan chain holds registers of one clock. The core clock's chains take scan ports 0 to 14 and the fabric
# clock's chain takes port 15, so each scan pin is timed against the clock of its chain.
set fabric_chain 15
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set fabric_scan_inputs [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_outputs [get_ports "scan_out\[$fabric_chain\]"]
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_inputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -max [expr {0.5 * $fabric_period}] $fabric_scan_inputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -max [expr {0.5 * $fabric_period}] $fabric_scan_outputs

# Clock domain crossings
# clk and hclk are asynchronous. Every path between them ends in a two-stage synchronizer or in a register of held
# data that loads only after the request has passed such a synchronizer. Each direction is bounded to one core
# period without clock latency, so that held data settles at least a period before the synchronized request
# loads it, and hold is not checked across the boundary.
set crossing_bound $core_period
# Bound core to fabric paths
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
# Bound fabric to core paths
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound
# Check no hold from core to fabric
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Check no hold from fabric to core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
