# Threshold swap for leakage

source [file dirname [info script]]/settings.tcl
open_stage $build_dir/9_route.odb
set_thread_count $late_thread_count
read_timing
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routes behind the tree with the parasitics of the sign-off extractor (extract stage)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build_dir/9_route.spef
set port_offset [port_reference_offset]
set_port_max_delays $port_offset {}
report_slack vtswap_before
set setup_before [worst_slack -max -corner $setup_corner]
set hold_before [worst_slack -min -corner $hold_corner]

# Find the scan enable tree, whose constant nets the timer gives no slew
set enable_tree [dict create]
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
            && ![dict exists $enable_tree [$inst getName]]} {
            dict set enable_tree [$inst getName] 1
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}

# Collect the cells that may move to a higher threshold. Cells that drive a clock stay, so that the
# trees keep their balance, and so does the scan enable tree.
set candidates {}
set flavours [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base tag] || [dict exists $enable_tree [$inst getName]]} {
        continue
    }
    set clock_driver 0
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            set clock_driver 1
        }
        if {[$iterm isOutputSignal] || [$net getSigType] ne "CLOCK"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$clock_driver || [llength $pins] == 0} {
        continue
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    lappend candidates [list $inst $base $pins $outputs]
    dict incr flavours $tag
}
set lvt_count [expr {[dict exists $flavours L] ? [dict get $flavours L] : 0}]
set slvt_count [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
puts "vt_swap: [llength $candidates] candidates, $lvt_count LVT and $slvt_count SLVT"

# Worst setup slack on a cell's pins
proc cell_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slew on a cell's outputs
proc cell_slew {outputs} {
    set worst 0
    foreach pin $outputs {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Keep the margin of the egress ready ports while swapping
set_port_max_delays $port_offset $ready_setup_margins

# Swap in rounds, from the cells with the most setup slack down. A round swaps every cell with at
# least the margin and its step of slack to spare, then puts back those that fell under the margin
# or whose outputs now switch slower than the slew bound. Slower data cells only add hold slack, and
# no cell on a clock changes.
set rounds {}
foreach step $vt_swap_steps {
    foreach {from to} {L R SL R SL L} {
        # Read every slack first: each swap makes the next reading retime
        set batch {}
        foreach entry $candidates {
            lassign $entry inst base pins outputs
            if {![regexp "_ASAP7_75t_${from}\$" [[$inst getMaster] getName]]} {
                continue
            }
            set target [$db findMaster ${base}_ASAP7_75t_$to]
            if {$target ne "NULL" && [cell_slack $pins] >= $setup_margin + $step} {
                lappend batch [list $inst [$inst getMaster] $target $pins $outputs]
            }
        }
        foreach entry $batch {
            [lindex $entry 0] swapMaster [lindex $entry 2]
        }
        set restored 0
        for {set pass 0} {$pass < 5} {incr pass} {
            set back {}
            foreach entry $batch {
                lassign $entry inst old target pins outputs
                if {[$inst getMaster] ne $old
                    && ([cell_slack $pins] < $setup_margin + $vt_swap_guard || [cell_slew $outputs] > $vt_swap_max_slew)} {
                    lappend back $entry
                }
            }
            foreach entry $back {
                [lindex $entry 0] swapMaster [lindex $entry 1]
            }
            incr restored [llength $back]
            if {[llength $back] == 0} {
                break
            }
        }
        lappend rounds [format "step %3.0f ps %-2s to %s: %6d swapped, %5d put back, setup WNS %.1f ps" \
            $step $from $to [llength $batch] $restored [worst_slack -max -corner $setup_corner]]
        puts "vt_swap: [lindex $rounds end]"
    }
}

# Check that neither setup nor hold lost ground, with the ports timed from the same register before and after.
# The ready ports lose their margin without reading the constraints again, and the offset is not taken anew:
# the clock arrivals that the swapped flops' pins have moved pick other registers, which moved port paths by up
# to 5 ps (route-i2) and 2.6 ps (route-j3), and that is no loss of the swap's.
set_port_max_delays $port_offset {}
set setup_after [worst_slack -max -corner $setup_corner]
set hold_after [worst_slack -min -corner $hold_corner]
report_slack vtswap
set counts [dict create]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} {
        dict incr counts $tag
    }
}
set out [open $report_dir/vtswap.rpt w]
foreach line $rounds {
    puts $out $line
}
puts $out [format "setup_wns_ps %.1f before, %.1f after\nhold_wns_ps %.1f before, %.1f after" \
    $setup_before $setup_after $hold_before $hold_after]
dict for {tag count} $counts {
    puts $out [format "cells_%s %d" $tag $count]
}
close $out
if {$setup_after < min($setup_before, $setup_margin) - 0.5 || $hold_after < min($hold_before, 0) - 0.5} {
    error [format "threshold swap lost slack: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
        $setup_before $setup_after $hold_before $hold_after]
}

close_stage vtswap $build_dir/10_vtswap.odb
