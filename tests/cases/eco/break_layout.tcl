# Broken copy of a layout

source [file dirname [info script]]/../../../eco/common.tcl
set layout [eco_file [eco_env ECO_LAYOUT]]
set edit [eco_env ECO_CASE_EDIT]
set out [eco_env ECO_CASE_OUT]
read_db $layout
set block [ord::get_db_block]

switch $edit {
    macro_moved {
        # Move the first macro by name 1 um to the east
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend macros [list [$inst getName] $inst]
            }
        }
        set inst [lindex [lsort -index 0 $macros] 0 1]
        lassign [$inst getLocation] x y
        set step [$block getDbUnitsPerMicron]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $step}] $y
        $inst setPlacementStatus $status
        puts "break-layout: moved [$inst getName] from ($x $y) by $step units"
    }
    strap_deleted {
        # Delete the first strap of the first power net on its highest layer
        set strap ""
        set level 0
        foreach net [$block getNets] {
            if {![$net isSpecial] || [$net getSigType] ne "POWER"} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $level} {
                        set strap $box
                        set level [[$box getTechLayer] getRoutingLevel]
                    }
                }
            }
            break
        }
        if {$strap eq ""} {
            puts "break-layout: FAIL no power strap in $layout"
            exit 1
        }
        puts "break-layout: deleted a strap of [$net getName] on [[$strap getTechLayer] getName] at\
            ([$strap xMin] [$strap yMin]) ([$strap xMax] [$strap yMax])"
        odb::dbSBox_destroy $strap
    }
    default {
        puts "break-layout: FAIL unknown edit $edit"
        exit 1
    }
}
write_db $out
puts "break-layout: wrote $out"
