# Check of the updated RC

source [file dirname [info script]]/common.tcl
set start_db [eco_file [eco_env ECO_START]]
set stock_rules [eco_file [eco_env ECO_STOCK_RULES]]
set updated_rules [eco_file [eco_env ECO_RULES]]
set stock_rc [eco_file [eco_env ECO_STOCK_RC]]
set updated_rc [eco_file [eco_env ECO_RC]]
set work [eco_env ECO_WORK]
set net_count [eco_env ECO_NET_COUNT 5]
set tier_share [eco_env ECO_TIER_SHARE 0.95]
set tolerance [eco_env ECO_TOLERANCE 0.005]
file mkdir $work
set_thread_count [eco_env ECO_THREADS 4]

# Capacitance factors that the update asks for, by layer and by tier
set required {M1 1.10 M2 1.10 M3 1.10 M4 1.10 M5 1.06 M6 1.06 M7 1.06}
set tiers {lower {M1 M2 M3 M4} upper {M5 M6 M7}}
set failures 0
set report [open $work/check_rc.rpt w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Compare the layer RC scripts line by line
proc read_layer_rc {path} {
    set layer_pattern {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)}
    set wire_pattern {^\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)}
    set values {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[regexp $layer_pattern $line -> layer res cap]} {
            dict set values $layer [list $res $cap]
        } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer res]} {
            dict set values $layer [list $res 0]
        } elseif {[regexp $wire_pattern $line -> kind res cap]} {
            dict set values $kind [list $res $cap]
        }
    }
    close $handle
    return $values
}
set stock_values [read_layer_rc $stock_rc]
set updated_values [read_layer_rc $updated_rc]
say "check-rc: layer RC $updated_rc against $stock_rc"
dict for {name pair} $stock_values {
    lassign $pair stock_res stock_cap
    if {![dict exists $updated_values $name]} {
        say "check-rc: FAIL layer RC has no line for $name"
        incr failures
        continue
    }
    lassign [dict get $updated_values $name] updated_res updated_cap
    set result ok
    if {$updated_res != $stock_res} {
        set result "FAIL resistance changed"
    }
    set ratio [expr {$stock_cap > 0 ? $updated_cap / $stock_cap : 1.0}]
    if {$name in {signal clock}} {
        # The averaged wire values sit between the two tiers' factors
        set expected "1.06-1.10"
        if {$ratio < 1.06 - 1e-4 || $ratio > 1.10 + 1e-4} {
            set result "FAIL capacitance outside the tiers"
        }
    } elseif {[dict exists $required $name] && $stock_cap > 1e-6} {
        set expected [dict get $required $name]
        if {abs($ratio - $expected) > 1e-4} {
            set result "FAIL capacitance x[format %.4f $ratio]"
        }
    } else {
        # Placeholders, vias and layers the update leaves alone
        set expected 1.00
        if {abs($ratio - 1.0) > 1e-4} {
            set result "FAIL capacitance changed"
        }
    }
    if {$result ne "ok"} {
        incr failures
    }
    if {[string match V* $name]} {
        say [format "check-rc:   %-6s res %-12s -> %-12s %s" $name $stock_res $updated_res $result]
    } else {
        say [format "check-rc:   %-6s cap %-12s -> %-12s x%.4f (expected %s) %s" $name $stock_cap $updated_cap $ratio \
            $expected $result]
    }
}

# Read the routed snapshot with the slow corner's libraries, for the pins' capacitance
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count [eco_env ECO_THREADS 4]
foreach lib [concat [corner_libs $setup_corner] $macro_libs] {
    read_liberty $lib
}
read_db $start_db
set block [ord::get_db_block]

# Pick the longest signal nets whose routed length lies mostly on one tier
set candidates {lower {} upper {}}
array set class_length {}
foreach net [$block getNets] {
    set class [$net getSigType]
    if {$class ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
    }
    set lengths [net_layer_lengths $net]
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    if {$total <= 0} {
        continue
    }
    dict for {layer length} $lengths {
        if {![info exists class_length($class,$layer)]} {
            set class_length($class,$layer) 0.0
        }
        set class_length($class,$layer) [expr {$class_length($class,$layer) + $length}]
    }
    if {$class ne "SIGNAL"} {
        continue
    }
    dict for {tier layers} $tiers {
        set on_tier 0.0
        foreach layer $layers {
            if {[dict exists $lengths $layer]} {
                set on_tier [expr {$on_tier + [dict get $lengths $layer]}]
            }
        }
        if {$on_tier / $total >= $tier_share} {
            dict lappend candidates $tier [list [get_full_name [sta::db_to_sta_net $net]] $total $lengths $net]
        }
    }
}
set chosen {}
dict for {tier nets} $candidates {
    set picked [lrange [lsort -index 1 -real -decreasing $nets] 0 [expr {$net_count - 1}]]
    if {[llength $picked] < $net_count} {
        say "check-rc: FAIL only [llength $picked] nets with $tier_share of their length on the $tier tier"
        incr failures
    }
    foreach item $picked {
        lappend chosen [linsert $item 1 $tier]
    }
    say "check-rc: [llength $nets] nets lie mostly on the $tier tier ([join [dict get $tiers $tier] ,]),\
        the $net_count longest are checked"
}

# Report the factor that the routed length of each class of nets gives, beside the averaged wire values
foreach class {SIGNAL CLOCK} {
    set weighted 0.0
    set total 0.0
    foreach key [array names class_length $class,*] {
        set layer [lindex [split $key ,] 1]
        set length $class_length($key)
        set factor [expr {[dict exists $required $layer] ? [dict get $required $layer] : 1.0}]
        set weighted [expr {$weighted + $factor * $length}]
        set total [expr {$total + $length}]
    }
    set wire_name [expr {$class eq "CLOCK" ? "clock" : "signal"}]
    if {$total <= 0 || ![dict exists $stock_values $wire_name] || ![dict exists $updated_values $wire_name]} {
        say "check-rc: FAIL no routed $wire_name nets or no set_wire_rc -$wire_name line"
        incr failures
        continue
    }
    lassign [dict get $stock_values $wire_name] stock_res stock_cap
    lassign [dict get $updated_values $wire_name] updated_res updated_cap
    say [format "check-rc: %s nets, %.0f um routed: length-weighted factor %.4f, set_wire_rc -%s x%.4f" \
        [string tolower $class] $total [expr {$weighted / $total}] $wire_name [expr {$updated_cap / $stock_cap}]]
}

# Read each net's wire and pin capacitance at the slow corner from a SPEF
proc net_caps {chosen} {
    set caps {}
    set scene [sta::cmd_scene]
    foreach item $chosen {
        set net [sta::db_to_sta_net [lindex $item 4]]
        dict set caps [lindex $item 0] [list [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]]
    }
    return $caps
}

# Extract with the stock rules, then with the updated ones
set runs {}
foreach {name rules} [list stock $stock_rules updated $updated_rules] {
    set spef $work/check_rc_$name.spef
    extract_like_signoff $rules $spef
    read_spef $spef
    dict set runs $name [net_caps $chosen]
    file delete $spef
}

# Compare each net's wire capacitance with the factor of its layers
say "check-rc: extraction $updated_rules against $stock_rules, tolerance $tolerance"
say [format "check-rc:   %-30s %-5s %9s %6s %8s %8s %8s %6s %7s  %s" net tier length_um share expected stock_fF \
    new_fF ratio w_pins layers]
foreach item $chosen {
    lassign $item name tier total lengths
    set weighted 0.0
    set on_tier 0.0
    dict for {layer length} $lengths {
        set factor [expr {[dict exists $required $layer] ? [dict get $required $layer] : 1.0}]
        set weighted [expr {$weighted + $factor * $length}]
        if {$layer in [dict get $tiers $tier]} {
            set on_tier [expr {$on_tier + $length}]
        }
    }
    set expected [expr {$weighted / $total}]
    lassign [dict get $runs stock $name] stock_wire stock_pins
    lassign [dict get $runs updated $name] updated_wire updated_pins
    if {$stock_wire <= 0} {
        say "check-rc: FAIL $name has no wire capacitance in the stock extraction"
        incr failures
        continue
    }
    set ratio [expr {$updated_wire / $stock_wire}]
    # Pins keep their capacitance, so the net's total rises by less than its wire
    set total_ratio [expr {($updated_wire + $updated_pins) / ($stock_wire + $stock_pins)}]
    set result ok
    if {abs($ratio - $expected) > $tolerance} {
        set result FAIL
        incr failures
    }
    say [format "check-rc:   %-30s %-5s %9.1f %6.3f %8.4f %8.3f %8.3f %6.4f %7.4f  %s %s" $name $tier $total \
        [expr {$on_tier / $total}] $expected [expr {$stock_wire * 1e15}] [expr {$updated_wire * 1e15}] $ratio \
        $total_ratio [layer_summary $lengths] $result]
}

if {$failures > 0} {
    say "check-rc: FAIL $failures of the checks above"
    close $report
    exit 1
}
say "check-rc: PASS layer RC and [llength $chosen] nets within $tolerance of their layers' factor"
close $report
