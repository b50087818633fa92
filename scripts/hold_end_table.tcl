# Hold slack of every timing end with its class: register and clock gate inputs, SRAM inputs and output ports.
# The slack is the worst of the corners loaded. Sourced by the end table and by the hold trace.

# Class of an end pin from its cell and pin names
proc end_class {ref pin} {
    if {[string match fakeram* $ref]} {
        regsub {_in(\[.*\])?$} $pin "" pin
        return "sram_${pin}"
    }
    if {[regexp {^SDF} $ref]} {
        return [expr {$pin eq "SI" ? "scan_input" : "flop_data"}]
    }
    if {[regexp {^(DFF|DHL|DLL|ICG)} $ref]} {
        return "flop_data"
    }
    return ""
}

# Write the table; return the ends timed and the input pins with no check
proc write_hold_ends {file_name} {
    set out [open $file_name w]
    puts $out [join {end class slack_ps} \t]
    set count 0
    set unread 0
    foreach cell [get_cells *] {
        set ref [get_property $cell ref_name]
        if {![regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $ref]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set pin_name [get_property $pin lib_pin_name]
            if {$pin_name in {CLK clk}} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {![string is double -strict $slack]} {
                incr unread
                continue
            }
            puts $out [join [list [get_full_name $pin] [end_class $ref $pin_name] [format %.3f $slack]] \t]
            incr count
        }
    }
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] ne "output"} {
            continue
        }
        set slack [get_property $port slack_min]
        if {[string is double -strict $slack]} {
            puts $out [join [list [get_full_name $port] port [format %.3f $slack]] \t]
            incr count
        }
    }
    close $out
    return [list $count $unread]
}
