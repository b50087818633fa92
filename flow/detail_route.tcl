# Detailed route

source [file dirname [info script]]/settings.tcl
open_stage $build_dir/8_groute.odb
set_thread_count $late_thread_count
read_timing

# Route on the guides of the global route
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
detailed_route -output_drc $report_dir/droute_drc.rpt -or_seed $route_seed -verbose 1 \
    -bottom_routing_layer [lindex $route_signal_layers 0] -top_routing_layer [lindex $route_signal_layers end]

# Repair setup on the extracted routes, with the margin that the kit update needs, and route the
# changes. Every net is extracted exactly, as the later stages extract. Hold is repaired at the ends under
# the routed margin alone, with the SRAM inputs' own margin and the input ports timed as sign-off times
# them at FF.
set ::clock_tree_built 1
read_sdc $sdc_file
raise_ready_delay
lower_port_hold_delay
set macro_pins [macro_clock_pins]
set_clock_uncertainty -hold $routed_macro_hold_margin $macro_pins
repair_extracted_routes_missed_hold -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules -exact] \
    -route_args [list -bottom_routing_layer [lindex $route_signal_layers 0] -top_routing_layer [lindex $route_signal_layers end]]
unset_clock_uncertainty -hold $macro_pins
read_sdc $sdc_file

# Count what the router left
detailed_route -check_only -output_drc $report_dir/droute_check.rpt
set violations 0
set check [open $report_dir/droute_check.rpt]
foreach line [split [read $check] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $check
set antenna_count [check_antennas -report_file $report_dir/droute_antenna.rpt]
set summary [open $report_dir/droute_summary.rpt w]
puts $summary [format "router_violations %d\nantenna_violations %d" $violations $antenna_count]
close $summary

# The layout for the sign-off extraction of the next stage
write_def $build_dir/9_route.def

close_stage droute $build_dir/9_route.odb
