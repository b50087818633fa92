# Frozen design under a kit

source [file dirname [info script]]/common.tcl
set start_db [eco_file [eco_env ECO_START]]
set rules [eco_file [eco_env ECO_RULES]]
set swap_table [eco_env ECO_SWAP none]
set kit [eco_env ECO_KIT_NAME]
set keep_delays [eco_env ECO_DELAYS 1]
set mode [eco_env ECO_MODE]
set work [eco_env ECO_WORK]
# Keep enough ranked paths that the other kit's run can be matched by endpoint
set path_count [eco_env ECO_PATH_COUNT 5000]
set port_path_count [eco_env ECO_PORT_PATH_COUNT 2000]
set ready_ports {ae_ready pe_ready}
set session_start [clock milliseconds]
file mkdir $work

# Read the layout settings, whose read_timing sources the kit's own layer RC
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count [eco_env ECO_THREADS 4]
eco_file $platform_dir/setRC.tcl
puts "measure: $kit kit, $mode mode, layer RC [file normalize $platform_dir/setRC.tcl]"
read_db $start_db
set db [ord::get_db]
set block [ord::get_db_block]

# Swap every banned instance to its replacement in place
set swap_out [open $work/swaps.tsv w]
puts $swap_out "master\treplacement\tinstances"
set swapped 0
if {$swap_table ne "none"} {
    set targets {}
    set handle [open [eco_file $swap_table]]
    foreach line [split [read $handle] \n] {
        if {[llength $line] >= 2} {
            dict set targets [lindex $line 0] [lindex $line 1]
        }
    }
    close $handle
    set counts {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[dict exists $targets $name]} {
            dict lappend counts $name $inst
        }
    }
    dict for {name insts} $counts {
        set old [$db findMaster $name]
        set new [$db findMaster [dict get $targets $name]]
        if {$new eq "NULL"} {
            puts "measure: FAIL replacement [dict get $targets $name] of $name is not in the layout's libraries"
            exit 1
        }
        # Refuse a replacement of another size, which would need the placement to change
        if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
            puts "measure: FAIL [$new getName] does not fit the footprint of $name ([llength $insts] instances)"
            exit 1
        }
        foreach inst $insts {
            if {![$inst swapMaster $new]} {
                puts "measure: FAIL could not swap [$inst getName] to [$new getName]"
                exit 1
            }
        }
        incr swapped [llength $insts]
        puts $swap_out "$name\t[$new getName]\t[llength $insts]"
    }
    puts "measure: swapped $swapped instances of [dict size $counts] banned masters"
}
close $swap_out

# Extract as the sign-off does and time behind the tree
set spef $work/extracted.spef
extract_like_signoff $rules $spef
read_timing
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef
file delete $spef

# Slack of each path group, setup at the slow corner and hold at the fast one. Groups are told apart by the
# path ends, because the group filter of the path search splits names such as "path delay" at the space.
set group_out [open $work/groups.tsv w]
puts $group_out "check\tcorner\tgroup\twns_ps\ttns_ps\tviolating"
foreach {check delay corner} [list setup max $setup_corner hold min $hold_corner] {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        dict set worst [$end path_group_name] [list [get_property $end slack] 0.0 0]
    }
    foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
        lassign [dict get $worst [$end path_group_name]] wns tns violating
        dict set worst [$end path_group_name] [list $wns [expr {$tns + [get_property $end slack]}] [incr violating]]
    }
    foreach group [lsort [dict keys $worst]] {
        lassign [dict get $worst $group] wns tns violating
        puts $group_out [format "%s\t%s\t%s\t%.2f\t%.2f\t%d" $check $corner $group $wns $tns $violating]
    }
    puts $group_out [format "%s\t%s\tall\t%.2f\t%.2f\t-" $check $corner [worst_slack -$delay -corner $corner] \
        [total_negative_slack -$delay -corner $corner]]
}
close $group_out

# List worst paths with their start and end points
proc write_paths {file_name ends} {
    set out [open $file_name w]
    puts $out "rank\tslack_ps\tgroup\tstartpoint\tendpoint"
    set rank 0
    foreach end $ends {
        incr rank
        puts $out [format "%d\t%.2f\t%s\t%s\t%s" $rank [get_property $end slack] [$end path_group_name] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    close $out
}
write_paths $work/setup_paths.tsv [find_timing_paths -path_delay max -scenes $setup_corner \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
write_paths $work/hold_paths.tsv [find_timing_paths -path_delay min -scenes $hold_corner \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $work/setup.rpt
report_checks -path_delay min -scenes $hold_corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $work/hold.rpt

# List the worst setup paths from the egress ready ports, which enable the egress output flops
set port_out [open $work/ports.tsv w]
puts $port_out "port\trank\tslack_ps\tendpoint"
foreach port $ready_ports {
    set rank 0
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max -scenes $setup_corner \
        -group_path_count $port_path_count -endpoint_path_count 1 -sort_by_slack] {
        incr rank
        puts $port_out [format "%s\t%d\t%.2f\t%s" $port $rank [get_property $end slack] \
            [get_full_name [get_property $end endpoint]]]
    }
}
close $port_out
report_checks -from [get_ports $ready_ports] -path_delay max -scenes $setup_corner -group_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $work/ready_ports.rpt

# Record each net's driver, wire capacitance and routed layers, and write the slow corner's delays
if {$keep_delays} {
    set net_out [open $work/nets.tsv w]
    puts $net_out "net\tdriver\twire_fF\tlayers"
    set scene [sta::cmd_scene]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [get_full_name [sta::db_to_sta_pin $iterm]]
                break
            }
        }
        foreach bterm [$net getBTerms] {
            if {$driver eq "" && [$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set sta_net [sta::db_to_sta_net $net]
        puts $net_out [format "%s\t%s\t%.3f\t%s" [get_full_name $sta_net] $driver \
            [expr {[$sta_net wire_capacitance $scene max] * 1e15}] [layer_summary [net_layer_lengths $net]]]
    }
    close $net_out
    write_sdf -scene $setup_corner -digits 3 $work/$setup_corner.sdf
}

# Record the run
set seconds [expr {([clock milliseconds] - $session_start) / 1000.0}]
set out [open $work/summary.tsv w]
puts $out "kit\t$kit\nmode\t$mode\nrules\t$rules\nlayer_rc\t[file normalize $platform_dir/setRC.tcl]"
puts $out "swapped\t$swapped\nseconds\t[format %.1f $seconds]"
close $out
puts [format "measure: %s %s setup %.2f ps at %s, hold %.2f ps at %s, %.1f s" $kit $mode \
    [worst_slack -max -corner $setup_corner] $setup_corner [worst_slack -min -corner $hold_corner] $hold_corner \
    $seconds]
