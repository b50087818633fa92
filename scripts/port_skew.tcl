# Clock arrival at port registers

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $::env(PORT_SKEW_THREADS)
set report_file $::env(PORT_SKEW_REPORT)
set constant_ports $::env(PORT_SKEW_CONSTANTS)

# Read the layout with the slow corner alone, so that early and late are both the slow corner's
read_libraries
if {[string match *.odb $::env(PORT_SKEW_LAYOUT)]} {
    read_db $::env(PORT_SKEW_LAYOUT)
} else {
    read_def $::env(PORT_SKEW_LAYOUT)
}
foreach lib [concat [corner_libs $setup_corner] $macro_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Take the given parasitics, else extract the routes, else estimate them from the placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$::env(PORT_SKEW_SPEF) ne ""} {
    read_spef $::env(PORT_SKEW_SPEF)
    set parasitics "read from $::env(PORT_SKEW_SPEF)"
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted from the routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "port_skew: parasitics $parasitics"

# Sort the instances: registers end a search, clock gates and macros stop it
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} {
        return register
    } elseif {[regexp {^ICG} $name]} {
        return gate
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        return physical
    }
    return logic
}

# Compare names without escapes, which the database keeps and the timer drops
proc plain {name} {
    return [string map {\\ ""} $name]
}
set registers [dict create]
foreach inst [$block getInsts] {
    if {[kind $inst] eq "register"} {
        dict set registers [plain [$inst getName]] 1
    }
}

# Find the registers whose data inputs an input port reaches through logic
set port_registers [dict create]
set pending {}
set seen [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $scan_clock_ports} {
        continue
    }
    if {[lsearch -exact $constant_ports [regsub {\[\d+\]$} $name ""]] >= 0} {
        continue
    }
    if {[$bterm getNet] ne "NULL"} {
        lappend pending [list [$bterm getNet] $name]
    }
}
while {[llength $pending] > 0} {
    lassign [lindex $pending end] net port
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
        continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        switch [kind $inst] {
            register {
                if {[[$iterm getMTerm] getName] in {D SI}} {
                    dict set port_registers [plain [$inst getName]] "input $port"
                }
            }
            logic {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend pending [list [$other getNet] $port]
                    }
                }
            }
        }
    }
}

# Find the registers whose outputs reach an output port through logic
set pending {}
set seen [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend pending [list [$bterm getNet] [$bterm getName]]
    }
}
while {[llength $pending] > 0} {
    lassign [lindex $pending end] net port
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getId]]} {
        continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        switch [kind $inst] {
            register {
                if {![dict exists $port_registers [plain [$inst getName]]]} {
                    dict set port_registers [plain [$inst getName]] "output $port"
                }
            }
            logic {
                foreach other [$inst getITerms] {
                    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                        lappend pending [list [$other getNet] $port]
                    }
                }
            }
        }
    }
}
puts "port_skew: [dict size $port_registers] port registers"

# Write each register's clock arrival, midway between early and late
set out [open $report_file w]
puts $out "# clock register kind arrival_ps port"
puts $out "parasitics $parasitics"
set count 0
foreach clock $scan_clock_ports {
    foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set name [plain [get_full_name $inst]]
        if {![dict exists $registers $name]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            continue
        }
        set where "-"
        set kind core
        if {[dict exists $port_registers $name]} {
            set kind port
            set where [string map {" " :} [dict get $port_registers $name]]
        }
        puts $out [format "register %s %s %s %.2f %s" $clock [string map {" " _} $name] $kind \
            [expr {($early + $late) / 2.0}] $where]
        incr count
    }
}
close $out
puts "port_skew: $count register arrivals written to $report_file"
