# Trace the hold cells of one layout stage: run the stage script unchanged, and around every call of the
# timing repair note the slack that each pin had before the call and the hold cells that the call added or
# took out. Each added cell is written with the ends that it pads, their class and their slack before.
#
# Environment: TRACE_STAGE (the stage script), TRACE_OUT (the table to write), TRACE_ENDS (a file prefix:
# the hold slack of every end is written before each repair as PREFIX_callN.tsv and at the end of the stage
# as PREFIX_end.tsv), and the stage's own PLATFORM_DIR, BUILD_DIR, NETLIST and SDC_FILE.

set trace_stage $::env(TRACE_STAGE)
set trace_out [open $::env(TRACE_OUT) w]
puts $trace_out [join {call kind margin cell master end class slack_before} \t]
set trace_call 0
set trace_ends $::env(TRACE_ENDS)
source [file dirname [info script]]/hold_end_table.tcl

# Name the class of an end pin
proc trace_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        regsub {_in(\[.*\])?$} $pin "" pin
        return "sram_${pin}"
    }
    set name [$master getName]
    if {[regexp {^SDF} $name]} {
        return [expr {$pin eq "SI" ? "scan_input" : "flop_data"}]
    }
    if {[regexp {^(DFF|DHL|DLL|ICG)} $name]} {
        return "flop_data"
    }
    return "logic"
}

proc trace_is_hold {inst} {
    return [expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

# Hold cells now in the design
proc trace_hold_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[trace_is_hold $inst]} {
            dict set cells [$inst getName] 1
        }
    }
    return $cells
}

# Slack of every input pin and output port as the repair sees it: the worst of the corners loaded
proc trace_pin_slacks {} {
    set slacks [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            dict set slacks [get_full_name $pin] $slack
        }
    }
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] eq "output"} {
            set slack [get_property $port slack_min]
            if {[string is double -strict $slack]} {
                dict set slacks [get_full_name $port] $slack
            }
        }
    }
    return $slacks
}

# The ends that a hold cell pads: the pins, other than hold cells, that its output reaches through hold cells
proc trace_ends {inst} {
    set ends {}
    set pending [list $inst]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set next [$load getInst]
                if {[trace_is_hold $next]} {
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend pending $next
                    }
                } else {
                    lappend ends [list "[$next getName]/[[$load getMTerm] getName]" [trace_class $load]]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend ends [list [$bterm getName] port]
            }
        }
    }
    return $ends
}

# Wrap a repair command: note every pin's slack as the repair sees it, run it, and write the hold cells that it
# added and took out. The repair on the routed design calls the same repair on its own extraction, so its
# calls are traced there; wrapping it whole, with an extraction of its own first, changed its result.
proc trace_repair {command kind args} {
    global trace_out trace_call
    incr trace_call
    set margin [expr {[set index [lsearch -exact $args -hold_margin]] >= 0 ? [lindex $args [expr {$index + 1}]] : "-"}]
    set before_cells [trace_hold_cells]
    set before_slacks [trace_pin_slacks]
    write_hold_ends ${::trace_ends}_call$trace_call.tsv
    set result [$command {*}$args]
    set after_cells [trace_hold_cells]
    set block [ord::get_db_block]
    set added 0
    dict for {name -} $after_cells {
        if {[dict exists $before_cells $name]} {
            continue
        }
        incr added
        set inst [$block findInst $name]
        set ends [trace_ends $inst]
        if {[llength $ends] == 0} {
            puts $trace_out [join [list $trace_call $kind $margin $name [[$inst getMaster] getName] - none -] \t]
        }
        foreach end $ends {
            lassign $end pin class
            regsub -all {\\} $pin "" key
            set slack "-"
            foreach candidate [list $pin $key] {
                if {[dict exists $before_slacks $candidate]} {
                    set slack [format %.3f [dict get $before_slacks $candidate]]
                    break
                }
            }
            puts $trace_out [join [list $trace_call $kind $margin $name [[$inst getMaster] getName] $pin $class $slack] \t]
        }
    }
    set removed 0
    dict for {name -} $before_cells {
        if {![dict exists $after_cells $name]} {
            incr removed
            puts $trace_out [join [list $trace_call $kind $margin $name - - removed -] \t]
        }
    }
    flush $trace_out
    puts "hold_trace: call $trace_call ($kind, margin $margin): $added hold cells added, $removed taken out"
    return $result
}

rename repair_timing trace_repair_timing
proc repair_timing {args} {
    return [trace_repair trace_repair_timing [expr {"-hold" in $args ? "hold" : "setup"}] {*}$args]
}

source $trace_stage
write_hold_ends ${trace_ends}_end.tsv
close $trace_out
