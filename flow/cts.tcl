# Clock tree

source [file dirname [info script]]/settings.tcl
open_stage $build_dir/6_place.odb
set_thread_count $late_thread_count
read_timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports, so that no port drives or loads logic directly
buffer_ports -inputs -outputs

# Time clock wires as routed on M5
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAMs off the clock while the tree is built. Left on, they get a macro tree of their own
# that runs ahead of the registers they exchange data with.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "macro clock pins taken off: [llength $macro_clocks]"

# Build one tree for each clock
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_enable -balance_levels
report_cts -out_file $report_dir/cts_tree.rpt

# Collect the tree nets below a gate output that carry its clock upright
proc tree_nets {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {!$inverted} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# Group the SRAMs by the channel that their clock pins face
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set groups [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set key [format "%s %.0f %s" $net_name [expr {round($x / 10.0) * 10}] [expr {$y > $core_middle ? "north" : "south"}]]
    dict lappend groups $key [list $iterm $x $y]
}

# Move a buffer next to the driver of a net
proc place_beside_driver {buffer net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            $buffer setLocation $x $y
            return
        }
    }
}

# Arrival at a pin at the slow corner
proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean arrival at the SRAM clock pins of a group
proc group_arrival {members} {
    global macro_clock_pin
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [arrival [[[lindex $member 0] getInst] getName]/$macro_clock_pin]}]
    }
    return [expr {$sum / [llength $members]}]
}

# Give each group a buffer fed from the tree net of its own gated clock that brings the group nearest
# the mean register latency at the slow corner, less the advance. The closest few by estimate are tried
# and timed. Each group has two buffers. One stands beside the driver of its net and drives the long
# wire to the channel, because every ICG size has the same 92 fF limit, which the twelve wires overran
# when they hung on the gate. The other stands at the SRAM pins, because the 25 fF of each clock pin at
# the end of a long M5 wire cost up to 210 ps (run route-h1).
set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [clock_mean_arrival clk $setup_corner]
set target [expr {$register_mean - $macro_clock_advance}]
set out [open $report_dir/cts_macro_clocks.rpt w]
puts $out [format "register_mean_ps %.1f\ntarget_ps %.1f" $register_mean $target]
set group_index 0
dict for {key members} $groups {
    set net_name [lindex $key 0]
    set pin_x 0.0
    set pin_y 0.0
    foreach member $members {
        set pin_x [expr {$pin_x + [lindex $member 1] / [llength $members]}]
        set pin_y [expr {$pin_y + [lindex $member 2] / [llength $members]}]
    }
    set candidates {}
    foreach net [tree_nets [$block findNet $net_name]] {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        set driver_inst [$driver getInst]
        set box [$driver_inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pin_y)}]
        set estimate [expr {[arrival [$driver_inst getName]/[[$driver getMTerm] getName]] \
            + $macro_clock_wire_delay * $distance + $macro_clock_buffer_delay}]
        lappend candidates [list $estimate $net]
    }
    set candidates [lsort -real -index 0 $candidates]

    # Insert the group buffer on the candidate nearest by estimate
    set nearest ""
    set nearest_error 1e9
    foreach candidate $candidates {
        if {abs([lindex $candidate 0] - $target) < $nearest_error} {
            set nearest [lindex $candidate 1]
            set nearest_error [expr {abs([lindex $candidate 0] - $target)}]
        }
    }
    set first $nearest
    foreach member $members {
        [lindex $member 0] connect $first
    }
    set load_pins {}
    foreach member $members {
        lappend load_pins [get_pins [[[lindex $member 0] getInst] getName]/$macro_clock_pin]
    }
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load_pins -location [list $pin_x $pin_y] \
        -buffer_name macro_clkbuf_$group_index -net_name macro_clknet_$group_index
    foreach other [[[lindex $members 0 0] getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set pin_buffer [$other getInst]
        }
    }
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$pin_buffer getName]/A] \
        -location [list $pin_x $pin_y] -buffer_name macro_clkdrv_$group_index -net_name macro_clkwire_$group_index
    foreach other [[[$pin_buffer findITerm A] getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set input [[$other getInst] findITerm A]
        }
    }

    # Time the first candidate, shift every estimate by its error, and time the closest few again.
    # The estimate leaves out the load of the long wire, which put the groups 10 to 120 ps late.
    set buffer [$input getInst]
    place_beside_driver $buffer $first
    estimate_parasitics -placement
    set timed [group_arrival $members]
    foreach candidate $candidates {
        if {[lindex $candidate 1] eq $first} {
            set offset [expr {$timed - [lindex $candidate 0]}]
        }
    }
    set ranked {}
    foreach candidate $candidates {
        lappend ranked [list [expr {abs([lindex $candidate 0] + $offset - $target)}] [lindex $candidate 1]]
    }
    set candidates [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_tries - 1}]]
    set best $first
    set best_error [expr {abs($timed - $target)}]
    foreach candidate $candidates {
        set net [lindex $candidate 1]
        $input disconnect
        $input connect $net
        place_beside_driver $buffer $net
        estimate_parasitics -placement
        set error [expr {abs([group_arrival $members] - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    $input disconnect
    $input connect $best
    place_beside_driver $buffer $best
    estimate_parasitics -placement
    puts $out [format "group %d: %d SRAMs from %s, mean %.1f ps, estimate offset %.1f ps" $group_index \
        [llength $members] [$best getName] [group_arrival $members] $offset]
    incr group_index
}

# Check the SRAM clock latency against the registers
estimate_parasitics -placement
foreach entry $macro_clocks {
    set inst_name [[[lindex $entry 0] getInst] getName]
    puts $out [format "%s %.1f" $inst_name [get_property [get_pins $inst_name/$macro_clock_pin] arrival_max_rise]]
}
close $out

# Read the constraints again, so that port budgets follow the tree
read_sdc $sdc_file
estimate_parasitics -placement
report_tree $report_dir/cts_tree_summary.rpt
report_slack cts_before_repair

# Follow a scan net through buffers and inverter pairs to the scan inputs and scan outputs it reaches
proc follow_scan {block net} {
    global scan_out_port
    set pending [list $net]
    set found {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# List a chain's flops from its scan input to its scan output
proc trace_chain {block index} {
    global scan_in_port
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set order {}
    while 1 {
        set found [follow_scan $block $net]
        if {[llength $found] != 1} {
            error "scan chain $index: [llength $found] ends follow [$net getName]"
        }
        lassign [lindex $found 0] kind object
        if {$kind eq "port"} {
            return $order
        }
        lappend order $object
        set net [[$object findITerm QN] getNet]
    }
}

# The buffer input or port on a chain's last output that leads only to its scan output
proc chain_exit {net} {
    global scan_out_port
    foreach bterm [$net getBTerms] {
        if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[lone_exit $iterm]} {
            return $iterm
        }
    }

    # Repair may have split the way to the port from functional loads: move the buffers that serve the port
    # alone, where the buffers left behind keep the polarity
    set exit_pin [shared_exit $net 0]
    if {$exit_pin ne ""} {
        return $exit_pin
    }
    error "no lone way to a scan output from [$net getName]"
}

# Whether a buffer input leads through buffers and nothing else to a scan output
proc lone_exit {iterm} {
    global scan_out_port
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    set next [[$inst findITerm Y] getNet]
    if {[llength [$next getBTerms]] == 1 && [llength [$next getITerms]] == 1} {
        return [string match "$scan_out_port\\\[*" [[lindex [$next getBTerms] 0] getName]]
    }
    if {[llength [$next getBTerms]] != 0 || [llength [$next getITerms]] != 2} {
        return 0
    }
    foreach other [$next getITerms] {
        if {[$other isInputSignal]} {
            return [lone_exit $other]
        }
    }
    return 0
}

# The first buffer input behind shared buffers that leads alone to a scan output, with the inversions passed
proc shared_exit {net inversions} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        if {[lone_exit $iterm]} {
            if {$inversions % 2 == 0} {
                return $iterm
            }
            continue
        }
        set found [shared_exit [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {^INV} [[$inst getMaster] getName]]}]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

# Late arrival at a flop's clock pin at the slow corner
proc flop_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Manhattan distance between two instances, in database units
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Pick the flop of a chain nearest a given one whose clock arrives near the mean
proc near_mean_flop {order end mean exclude} {
    global chain_end_skew synchronizer_first_stage
    set best ""
    set best_distance 1e12
    foreach inst [lrange $order 1 end-1] {
        if {$inst in $exclude || [string match $synchronizer_first_stage [$inst getName]]} {
            continue
        }
        if {abs([flop_arrival $inst] - $mean) > $chain_end_skew} {
            continue
        }
        set gap [distance $inst $end]
        if {$gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    return $best
}

# Start and end every scan chain on a flop whose clock arrives near its clock's mean. The scan ports
# make both ends port registers, and sign-off holds those to 5% of the period from the mean. The mean
# here is of late arrivals, whose gaps run about 5% wider than sign-off's midway ones.
set chain_report [open $report_dir/cts_scan_chain_ends.rpt w]
set means [dict create]
set flop_clock [dict create]
foreach clock $scan_clock_ports {
    set sum 0.0
    set count 0
    foreach inst [all_registers -clock [get_clocks $clock] -edge_triggered] {
        if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
            continue
        }
        dict set flop_clock [string map {\\ ""} [get_full_name $inst]] $clock
        set pin [get_pins [string map {[ \\[ ] \\]} [get_full_name $inst]]/CLK]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    dict set means $clock [expr {$sum / $count}]
}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set order [trace_chain $block $index]
    set clock [dict get $flop_clock [string map {\\ ""} [[lindex $order 0] getName]]]
    set mean [dict get $means $clock]
    set head [lindex $order 0]
    set tail [lindex $order end]

    # Move a flop near the mean to the head
    if {abs([flop_arrival $head] - $mean) > $chain_end_skew} {
        set pick [near_mean_flop $order $head $mean {}]
        if {$pick eq ""} {
            error "scan chain $index has no flop within $chain_end_skew ps of the $clock mean"
        }
        set position [lsearch -exact $order $pick]
        set after [lindex $order [expr {$position + 1}]]
        set feed [[$head findITerm SI] getNet]
        set pick_feed [[$pick findITerm SI] getNet]
        set after_feed [[$after findITerm SI] getNet]
        foreach {inst net} [list $pick $feed $head $after_feed $after $pick_feed] {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
        }
        puts $chain_report [format "chain %d head %s %.1f ps replaced by %s %.1f ps, mean %.1f ps" $index \
            [$head getName] [flop_arrival $head] [$pick getName] [flop_arrival $pick] $mean]
        set order [trace_chain $block $index]
    }

    # Move a flop near the mean to the tail
    set tail [lindex $order end]
    if {abs([flop_arrival $tail] - $mean) > $chain_end_skew} {
        set pick [near_mean_flop $order $tail $mean [list [lindex $order 0]]]
        if {$pick eq ""} {
            error "scan chain $index has no flop within $chain_end_skew ps of the $clock mean"
        }
        set position [lsearch -exact $order $pick]
        set after [lindex $order [expr {$position + 1}]]
        set pick_feed [[$pick findITerm SI] getNet]
        set exit_pin [chain_exit [[$tail findITerm QN] getNet]]
        $exit_pin disconnect
        $exit_pin connect [[$pick findITerm QN] getNet]
        foreach {inst net} [list $pick [[$tail findITerm QN] getNet] $after $pick_feed] {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
        }
        puts $chain_report [format "chain %d tail %s %.1f ps replaced by %s %.1f ps, mean %.1f ps" $index \
            [$tail getName] [flop_arrival $tail] [$pick getName] [flop_arrival $pick] $mean]
        set order [trace_chain $block $index]
    }
    set chains($index) [list $clock $order]
    puts $chain_report [format "chain %d %s ends %.1f and %.1f ps, mean %.1f ps" $index $clock \
        [flop_arrival [lindex $order 0]] [flop_arrival [lindex $order end]] $mean]
}
close $chain_report

# Write the chain report anew in the stitch step's form
set out [open $report_dir/scan_chains.rpt w]
puts $out "# chain clock length parity scan_in scan_out; then position, inversions to QN, flop"
puts $out "# Every SDFH inverts from SI to QN, so scan_out carries scan_in inverted once a flop."
for {set index 0} {$index < $scan_chain_count} {incr index} {
    lassign $chains($index) clock order
    set length [llength $order]
    puts $out [format "chain %d %s %d %s %s\[%d\] %s\[%d\]" $index $clock $length \
        [expr {$length % 2 ? "odd" : "even"}] $scan_in_port $index $scan_out_port $index]
    set position 0
    foreach inst $order {
        puts $out [format "  %d %d %s" $position [expr {$position + 1}] [$inst getName]]
        incr position
    }
}
close $out

# Repair setup and hold
repair_slack $slew_margin

# Legalize the repair cells
detailed_placement
check_placement
estimate_parasitics -placement
report_slack cts
report_tree $report_dir/cts_tree_summary_after_repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt
report_design_area > $report_dir/cts_summary.rpt

close_stage cts $build_dir/7_cts.odb
