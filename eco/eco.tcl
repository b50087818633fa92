# Kit update ECO

source [file dirname [info script]]/common.tcl
set start_db [eco_file [eco_env ECO_START]]
set banned_file [eco_file [eco_env ECO_BANNED]]
set swap_file [eco_file [eco_env ECO_SWAP]]
set rules [eco_file [eco_env ECO_RULES]]
set setup_target [eco_env ECO_SETUP_MARGIN 10]
set setup_floor [eco_env ECO_SETUP_FLOOR 9]
set round_limit [eco_env ECO_ROUNDS 4]

# Read the frozen routed design with the updated layer RC
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count [eco_env ECO_THREADS 4]
eco_file $platform_dir/setRC.tcl
puts "eco: start $start_db, layer RC [file normalize $platform_dir/setRC.tcl], rules $rules"
open_stage $start_db
set db [ord::get_db]
set block [ord::get_db_block]
read_timing
set ::clock_tree_built 1
read_sdc $sdc_file

# Time on the updated extraction. The port delays count from the mean clock arrival at the time the
# constraints are read, so they are read again on the extracted clock tree, and the ports' loads then
# call for a second extraction. The core clock's ports are then timed from the register that sign-off
# picks at SS, as in the frozen flow.
proc time_extracted {stage rules} {
    global sdc_file
    extract_parasitics -for_timing -ext_model_file $rules
    read_sdc $sdc_file
    extract_parasitics -for_timing -ext_model_file $rules
    set_port_max_delays [port_reference_offset] {}
    report_slack $stage
}

# Bar every banned master from the repairs, on top of the flow's own list
set targets {}
foreach row [read_rows $swap_file] {
    dict set targets [lindex $row 0] [lindex $row 1]
}
set banned {}
foreach row [read_rows $banned_file] {
    set name [lindex $row 0]
    if {![dict exists $targets $name]} {
        puts "eco: FAIL banned master $name has no row in $swap_file"
        exit 1
    }
    lappend banned $name
}
set_dont_use $banned
puts "eco: [llength $banned] banned masters added to dont_use"

# Note the frozen cells and connections
set steps [open $report_dir/eco_steps.tsv w]
puts $steps "step\tchange\tinstance\told_master\tnew_master"
set frozen_cells [cell_state $block]
set frozen_pins [net_pins $block]
set last_masters [master_map $block]
puts "eco: frozen cells: [write_cell_counts $block $report_dir/frozen_cells.rpt]"
puts "eco: [dict size $frozen_cells] cells and [dict size $frozen_pins] signal nets in the frozen design"

# Swap each banned instance to its replacement in place
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $targets $name]} {
        continue
    }
    set new [$db findMaster [dict get $targets $name]]
    if {$new eq "NULL"} {
        puts "eco: FAIL replacement [dict get $targets $name] of $name is not in the libraries"
        exit 1
    }
    if {![$inst swapMaster $new]} {
        puts "eco: FAIL could not swap [$inst getName] to [$new getName]"
        exit 1
    }
    incr swapped
}
set last_masters [note_step $steps banned $block $last_masters]
puts "eco: swapped $swapped banned instances"

# Time the swapped design
time_extracted eco_swapped $rules
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_swapped_drv.rpt
puts [format "eco: swapped, setup %.1f ps at %s, hold %.1f ps at %s" [worst_slack -max -corner $setup_corner] \
    $setup_corner [worst_slack -min -corner $hold_corner] $hold_corner]

# Free the rows for the repairs
remove_fillers
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set_global_routing_layer_adjustment [join $route_signal_layers -] 0
set tree_cells [clock_tree_cells $block]
set tree_nets [clock_nets $block]
puts "eco: [llength $tree_cells] clock tree cells and [llength $tree_nets] clock nets held during the repairs"

# Repair and route in rounds, each on the extraction of the last route. Another round runs while setup is
# under its floor or hold under half the flow's margin.
set hold_floor [expr {$routed_hold_margin / 2.0}]
set setup_moves "unbuffer,sizeup,sizedown,swap,buffer,clone,vt_swap"
set round 0
set routed_nets {}
while {1} {
    incr round
    set round_cells [cell_state $block]
    set round_pins [net_pins $block]
    global_route -start_incremental -allow_congestion
    set_held [concat $tree_cells $tree_nets] 1

    # Repair setup at the slow corner by sizing and buffering, with no cell moved and no logic rebuilt
    repair_timing -setup -setup_margin $setup_target -max_utilization $repair_max_utilization \
        -sequence $setup_moves
    set last_masters [note_step $steps setup $block $last_masters]

    # Repair hold at the fast corner with the delay cells free, on the frozen flow's routed margin and with the
    # input ports timed as sign-off times them at FF. Only the ends under the margin are padded, because by
    # default the repair also pads ends that meet it: on the frozen snapshot that took 2,687 buffers for 3
    # ends under a margin of 10 ps. The next round reads the constraints again.
    unset_dont_use $hold_delay_cells
    lower_port_hold_delay
    repair_hold_missed $routed_hold_margin $repair_max_utilization
    set_dont_use $hold_delay_cells
    set last_masters [note_step $steps hold $block $last_masters]

    # Repair slew and load limits
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
    set last_masters [note_step $steps design $block $last_masters]
    set_held [concat $tree_cells $tree_nets] 0

    # Legalize only the new and resized cells
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $round_cells $name]
            && [lindex [dict get $round_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Unroute each net whose pins changed or moved. A round that changed nothing ends the repairs.
    set touched [touched_nets $block $round_cells $round_pins]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set unrouted [unrouted_nets $block]
    if {[llength $touched] == 0 && [llength $unrouted] == 0} {
        puts "eco: round $round changed nothing, so the repairs end"
        break
    }

    # Route the changes, and the nets whose wires the incremental global route took off
    foreach net $unrouted {
        dict set routed_nets [$net getName] 1
    }
    puts "eco: round $round routes [llength $unrouted] nets again, [llength $touched] of them changed"
    detailed_route -output_drc $report_dir/eco_drc.rpt -or_seed $route_seed -verbose 1 \
        -bottom_routing_layer [lindex $route_signal_layers 0] -top_routing_layer [lindex $route_signal_layers end]

    # Time the routed round
    time_extracted eco_round$round $rules
    set setup_wns [worst_slack -max -corner $setup_corner]
    set hold_wns [worst_slack -min -corner $hold_corner]
    puts [format "eco: round %d routed, setup %.1f ps at %s, hold %.1f ps at %s" $round $setup_wns $setup_corner \
        $hold_wns $hold_corner]
    if {($setup_wns >= $setup_floor && $hold_wns >= $hold_floor) || $round >= $round_limit} {
        break
    }
}
close $steps

# Count what the router left
detailed_route -check_only -output_drc $report_dir/eco_check.rpt
set violations 0
set check [open $report_dir/eco_check.rpt]
foreach line [split [read $check] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $check
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
set summary [open $report_dir/eco_route_summary.rpt w]
puts $summary [format "rounds %d\nrouted_nets %d\nrouter_violations %d\nantenna_violations %d" $round \
    [dict size $routed_nets] $violations $antenna_count]
close $summary
puts "eco: $violations router violations, $antenna_count antenna violations"

# Fill the rows in every threshold flavour, and join every supply pin
set filler_cells {}
foreach tag $vt_tags {
    foreach master $filler_masters {
        lappend filler_cells ${master}_$tag
    }
}
filler_placement $filler_cells
global_connect
check_placement

# Write the ECO level
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_only {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# Time the routed ECO
time_extracted eco $rules
report_tree $report_dir/eco_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_drv.rpt
report_design_area > $report_dir/eco_area.rpt
puts "eco: ECO cells: [write_cell_counts $block $report_dir/eco_cells.rpt]"
puts [format "eco: routed, setup %.1f ps at %s, hold %.1f ps at %s" [worst_slack -max -corner $setup_corner] \
    $setup_corner [worst_slack -min -corner $hold_corner] $hold_corner]

close_stage eco ""
