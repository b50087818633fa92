# Hold and port buffers by endpoint class

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $::env(HOLD_THREADS)
set report_file $::env(HOLD_REPORT)

# Read the layout with the fast corner alone
read_libraries
read_db $::env(HOLD_LAYOUT)
foreach lib [concat [corner_libs $hold_corner] $macro_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
if {$::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
set block [ord::get_db_block]

# Name the class of an endpoint pin
proc endpoint_class {iterm} {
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

# Walk back from each endpoint through repair buffers of one kind
proc repair_buffer {inst prefix} {
    return [expr {[string match "${prefix}*" [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

set counts [dict create]
set areas [dict create]
set delays [dict create]
set ends [dict create]
set seen [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[repair_buffer $inst hold]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![repair_buffer [$driver getInst] hold]} {
            continue
        }
        set class [endpoint_class $iterm]
        set end_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set chain 0
        set area 0.0
        set first $driver
        while {$driver ne "NULL" && [repair_buffer [$driver getInst] hold]} {
            set buffer [$driver getInst]
            set first [input_pin $buffer]
            if {![dict exists $seen [$buffer getName]]} {
                dict set seen [$buffer getName] 1
                incr chain
                set box [$buffer getBBox]
                set area [expr {$area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
            }
            set driver [[$first getNet] getFirstOutput]
        }
        set start_pin [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]]
        set added [expr {[get_property $end_pin arrival_min_rise] - [get_property $start_pin arrival_min_rise]}]
        dict incr counts $class $chain
        dict incr ends $class
        dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
        dict lappend delays $class $added
    }
}

# Count the port buffers too
foreach prefix {input output} {
    set number 0
    set area 0.0
    foreach inst [$block getInsts] {
        if {[regexp "^${prefix}\[0-9\]+$" [$inst getName]]} {
            incr number
            set box [$inst getBBox]
            set area [expr {$area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
        }
    }
    dict set counts port_$prefix $number
    dict set areas port_$prefix $area
}

# Write the table
set out [open $report_file w]
puts $out [format "%-16s %8s %8s %10s %10s %10s" class endpoints buffers area_um2 median_ps max_ps]
set total 0
foreach class [lsort [dict keys $counts]] {
    set list [expr {[dict exists $delays $class] ? [lsort -real [dict get $delays $class]] : {}}]
    set median [expr {[llength $list] ? [lindex $list [expr {[llength $list] / 2}]] : 0}]
    set max [expr {[llength $list] ? [lindex $list end] : 0}]
    set endpoints [expr {[dict exists $ends $class] ? [dict get $ends $class] : 0}]
    puts $out [format "%-16s %8d %8d %10.1f %10.1f %10.1f" $class $endpoints [dict get $counts $class] \
        [dict get $areas $class] $median $max]
    incr total [dict get $counts $class]
}
puts $out [format "total_buffers %d" $total]
close $out
puts "hold breakdown: $report_file"
