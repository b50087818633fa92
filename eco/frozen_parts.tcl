# Macros and supply wiring of a layout

source [file dirname [info script]]/common.tcl
set layout [eco_file [eco_env ECO_LAYOUT]]
set parts_file [eco_env ECO_PARTS]
set_thread_count [eco_env ECO_THREADS 4]
read_db $layout
set block [ord::get_db_block]
set lines {}

# List each macro with its master, place, orientation and status
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend lines [list macro [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
        incr macros
    }
}

# List the special wires, vias and supply pins of each supply net
set counts {wire 0 via 0 pin 0}
set supplies {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
    }
}
if {[llength $supplies] == 0} {
    puts "frozen-parts: FAIL $layout has no supply net"
    exit 1
}
foreach net $supplies {
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                lappend lines [list via $name $via {*}[$box getViaXY] [$swire getWireType]]
                dict incr counts via
            } else {
                lappend lines [list wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
                    [$box yMax] [$box getWireShapeType] [$swire getWireType]]
                dict incr counts wire
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend lines [list pin $name [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]]
                dict incr counts pin
            }
        }
    }
}
if {$macros == 0 || [dict get $counts wire] == 0 || [dict get $counts pin] == 0} {
    puts "frozen-parts: FAIL $layout has $macros macros, [dict get $counts wire] supply wires and\
        [dict get $counts pin] supply pin shapes"
    exit 1
}

set out [open $parts_file w]
puts $out [join [lsort $lines] \n]
close $out
puts "frozen-parts: $macros macros, [llength $supplies] supply nets, [dict get $counts wire] wires, [dict get $counts via] vias and\
    [dict get $counts pin] pin shapes of $layout in $parts_file"
