# Seginus-dma scan shift mode

# Clocks
# Both clocks come from the tester at 100 MHz.
set core_period 10000
set fabric_period 10000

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
# Hold scan enable high, so that every flop loads its scan input and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode high, so that the synchronized resets stay inactive while the chains shift.
set_case_analysis 1 [get_ports test_mode]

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
set tester_delay 2000

# Core ports
set core_inputs [get_ports {in_valid in_header[*] in_data[*] pe_ready ae_ready pa_valid pa_ack[*] aa_valid aa_ack[*] link_up[*] rst_n}]
set core_outputs [get_ports {in_ready pe_valid pe_header[*] pe_data[*] ae_valid ae_header[*] ae_data[*] pa_ready aa_ready}]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max $tester_delay $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max $tester_delay $core_outputs

# Fabric ports
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] hresetn}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_input_delay {*}$fabric_outside -max $tester_delay $fabric_inputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
set_output_delay {*}$fabric_outside -max $tester_delay $fabric_outputs

# Test pins
# Scan enable and test mode reach the registers of both clocks, so they are timed against both.
set mode_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 $mode_inputs
set_input_delay {*}$core_outside -max $tester_delay $mode_inputs
set_input_delay {*}$fabric_outside -min 0 -add_delay $mode_inputs
set_input_delay {*}$fabric_outside -max $tester_delay -add_delay $mode_inputs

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
set_input_delay {*}$core_outside -max $tester_delay $core_scan_inputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$core_outside -max $tester_delay $core_scan_outputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -max $tester_delay $fabric_scan_inputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -max $tester_delay $fabric_scan_outputs

# Clock domain crossings
# No chain crosses between clk and hclk, and the functional paths between them end in synchronizers or in
# registers of held data, as in functional mode. The tester runs the two clocks without a fixed phase, so each
# direction is bounded to one core period of this mode without clock latency, and hold is not checked across the
# boundary.
set crossing_bound $core_period
# Bound core to fabric paths
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
# Bound fabric to core paths
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound
# Check no hold from core to fabric
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Check no hold from fabric to core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
