# Kit update procedures

# Via resistances in ohms, as the sign-off extraction sets them on the technology before it extracts.
# The platform's layer RC gives V1 to V8 in kilohms and nothing for V9, so the values are listed here.
set signoff_via_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc eco_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        puts "eco: FAIL no $name given"
        exit 1
    }
    return $default
}

proc eco_file {path} {
    if {![file isfile $path]} {
        puts "eco: FAIL no file $path"
        exit 1
    }
    return $path
}

# Extract the routed design with a rules file as the sign-off does, and write the SPEF
proc extract_like_signoff {rules spef} {
    global signoff_via_ohms
    set tech [ord::get_db_tech]
    dict for {layer ohms} $signoff_via_ohms {
        set found [$tech findLayer $layer]
        if {$found ne "NULL"} {
            $found setResistance $ohms
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}

# Routed length in um of a net on each metal layer, vias left out
proc net_layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    odb::delete_dbWireShapeItr $walker
    dict for {layer length} $lengths {
        dict set lengths $layer [expr {double($length) / $units}]
    }
    return $lengths
}

# Layers of a net by routed length, longest first, as M5:62.1 M3:4.5
proc layer_summary {lengths} {
    set items {}
    foreach {layer length} [lsort -stride 2 -index 1 -real -decreasing $lengths] {
        lappend items [format "%s:%.1f" $layer $length]
    }
    return [join $items " "]
}

# Rows of a table file, blank lines left out
proc read_rows {path} {
    set rows {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[llength $line] > 0} {
            lappend rows $line
        }
    }
    close $handle
    return $rows
}

proc is_spacer {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Master, place, orientation and status of every cell but the fillers
proc cell_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[is_spacer $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}

proc master_map {block} {
    set masters {}
    foreach inst [$block getInsts] {
        if {![is_spacer $inst]} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

proc is_signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Pins of every signal net, as sorted instance/pin names
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[is_signal_net $net]} {
            dict set pins [$net getName] [net_signature $net]
        }
    }
    return $pins
}

proc net_signature {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
    }
    return [lsort $names]
}

# Record the cells that a step added, removed or resized, and return the masters after it
proc note_step {out step block before} {
    set after [master_map $block]
    set counts {added 0 removed 0 resized 0}
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            puts $out "$step\tadded\t$name\t-\t$master"
            dict incr counts added
        } elseif {[dict get $before $name] ne $master} {
            puts $out "$step\tresized\t$name\t[dict get $before $name]\t$master"
            dict incr counts resized
        }
    }
    dict for {name master} $before {
        if {![dict exists $after $name]} {
            puts $out "$step\tremoved\t$name\t$master\t-"
            dict incr counts removed
        }
    }
    flush $out
    puts "eco: step $step added [dict get $counts added], removed [dict get $counts removed],\
        resized [dict get $counts resized] cells"
    return $after
}

# Cells that drive a clock net: buffers, inverters and clock gates of the trees
proc clock_tree_cells {block} {
    set cells {}
    foreach net [clock_nets $block] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend cells [$iterm getInst]
            }
        }
    }
    return [lsort -unique $cells]
}

proc clock_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# Set or clear dont_touch on database objects
proc set_held {objects flag} {
    foreach object $objects {
        $object setDoNotTouch $flag
    }
}

# Pin shapes of a master, by pin name
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}

proc same_pins {db old new} {
    global pin_shape_cache
    if {![info exists pin_shape_cache($old,$new)]} {
        set old_master [$db findMaster $old]
        set new_master [$db findMaster $new]
        set pin_shape_cache($old,$new) [expr {[$old_master getWidth] == [$new_master getWidth]
            && [pin_shapes $old_master] eq [pin_shapes $new_master]}]
    }
    return $pin_shape_cache($old,$new)
}

# Signal nets whose pins changed, or sit on a cell that moved or whose pins took other shapes
proc touched_nets {block frozen_cells frozen_pins} {
    set db [ord::get_db]
    set shifted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_spacer $inst] || ![dict exists $frozen_cells $name]} {
            continue
        }
        lassign [dict get $frozen_cells $name] master x y orient
        lassign [$inst getLocation] new_x new_y
        if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient
            || ![same_pins $db $master [[$inst getMaster] getName]]} {
            dict set shifted $name 1
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {![is_signal_net $net]} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] ne [net_signature $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                if {[dict exists $shifted [[$iterm getInst] getName]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            lappend nets $net
        }
    }
    return $nets
}

# Signal nets with pins on cells and no detailed wire
proc unrouted_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[is_signal_net $net] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# Cell counts by kind and threshold
proc write_cell_counts {block file_name} {
    set counts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} {
            dict incr counts fillers
            continue
        }
        if {$type eq "CORE_WELLTAP"} {
            dict incr counts taps
            continue
        }
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        dict incr counts standard_cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> tag]} {
            dict incr counts vt_$tag
        }
        if {[regexp {^(BUF|INV)} $name]} {
            dict incr counts buffers_inverters
        } elseif {[regexp {^HB} $name]} {
            dict incr counts delay_cells
        } elseif {[regexp {^ICG} $name]} {
            dict incr counts clock_gates
        } elseif {[$master isSequential]} {
            dict incr counts registers
        }
    }
    set out [open $file_name w]
    set items {}
    foreach key {standard_cells registers clock_gates buffers_inverters delay_cells vt_SL vt_L vt_R macros taps
        fillers} {
        set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
        puts $out [format "%s %d" $key $count]
        lappend items "$key $count"
    }
    close $out
    return [join $items ", "]
}
