# Placement and repair

source [file dirname [info script]]/settings.tcl
open_stage $build_dir/5_stitch.odb
read_timing
set block [ord::get_db_block]

# Legalize the stitched placement
detailed_placement
estimate_parasitics -placement

# Repair slew, load and fanout. The scan enable is held off by case analysis in the functional
# constraints, so name the case ports too, or it keeps its thousands of loads unbuffered.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization -case_ports
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner with margin for the tree and the routes
raise_ready_delay
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
read_sdc $sdc_file
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast corner
set timing [open $report_dir/place_timing.rpt w]
foreach {name kind corner} [list setup max $setup_corner hold min $hold_corner] {
    set wns [worst_slack -$kind -corner $corner]
    set tns [total_negative_slack -$kind -corner $corner]
    puts $timing [format "%s_corner %s\n%s_wns_ps %.1f\n%s_tns_ps %.1f" $name $corner $name $wns $name $tns]
}
close $timing
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

# Count the cells and the use of the core
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict incr counts taps
    } elseif {[string match SDF* [$master getName]]} {
        dict incr counts scan_flops
        dict incr counts standard_cells
    } else {
        dict incr counts standard_cells
    }
}
# Count the buffers of the scan enable tree
set tree_buffers 0
set tree_depth 0
set level [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $level] > 0} {
    set next {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                incr tree_buffers
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $next] > 0} {
        incr tree_depth
    }
    set level $next
}

set summary [open $report_dir/place_summary.rpt w]
dict for {kind count} $counts {
    puts $summary [format "%s %d" $kind $count]
}
puts $summary [format "scan_enable_buffers %d\nscan_enable_depth %d" $tree_buffers $tree_depth]
close $summary
report_design_area >> $report_dir/place_summary.rpt

write_db $build_dir/6_place.odb
write_def $build_dir/place.def

# Write the placed netlist for the equivalence proof, without the physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/place.v

# Estimate routing overflow from a global route that is not kept
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
set overflow [dict create horizontal_edges 0 vertical_edges 0 tracks 0]
set congestion [open $report_dir/place_congestion.rpt]
set direction ""
foreach line [split [read $congestion] \n] {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
        dict incr overflow [string tolower $direction]_edges
    } elseif {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        dict incr overflow tracks [expr {$usage - $capacity}]
    }
}
close $congestion
set summary [open $report_dir/place_summary.rpt a]
dict for {kind count} $overflow {
    puts $summary [format "overflow_%s %d" $kind $count]
}
close $summary

close_stage place ""
