# Floorplan

source [file dirname [info script]]/settings.tcl
set stage_start [clock milliseconds]

# Read the netlist
read_libraries
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area, with the growth of every flop that scan will swap
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    foreach {plain scan} $scan_flop_map {
        if {[regexp "^${plain}_(ASAP7_75t_.*)\$" [$master getName] -> suffix]} {
            set twin [$db findMaster ${scan}_$suffix]
            set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
            set scan_growth [expr {$scan_growth + $twin_area - $area}]
            incr flop_count
        }
    }
}

# Take the core frozen at RTL freeze
# It was sized once for 62% starting utilization at the aspect ratio of the plan, with a height that
# ends the north bank within its halo of the core's north edge. Later netlists keep it, because the
# kit-update ECO and the views handed over keep the outline.
set needed [expr {$cell_area + $scan_growth + $macro_area}]
set site [[lindex [$db getLibs] 0] findSite $site_name]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set macro_height [expr {double([[$db findMaster fakeram_256x64] getHeight]) / $dbu}]
proc north_gap {core_height} {
    global core_margin outline_grid macro_height
    set top [expr {$core_margin + $core_height}]
    set y [expr {floor(($top - 2 * $macro_height + 1e-6) / $outline_grid) * $outline_grid}]
    return [expr {$top - 2 * $macro_height - $y}]
}
if {$frozen_core_width ne ""} {
    set core_width $frozen_core_width
    set core_height $frozen_core_height
} else {
    # Size the core for the starting utilization, in whole rows that end the north bank within its halo
    set core_width [expr {floor(sqrt($needed / $core_utilization / $aspect_ratio) / $site_width) * $site_width}]
    while 1 {
        set rows [expr {round($core_width * $aspect_ratio / $row_height)}]
        set best {}
        foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
            if {[north_gap [expr {($rows + $offset) * $row_height}]] < $macro_halo} {
                set best [expr {$rows + $offset}]
                break
            }
        }
        set core_height [expr {$best * $row_height}]
        if {$needed / ($core_width * $core_height) <= $core_utilization} {
            break
        }
        set core_width [expr {$core_width + $site_width}]
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {100.0 * $needed / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um for %.0f um2 (cells %.0f, scan growth %.0f, macros %.0f), utilization %.2f%%" \
    $core_width $core_height $needed $cell_area $scan_growth $macro_area $utilization]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Sort the SRAMs into banks by the bank index in their instance path
set check_pattern {check|ecc}
foreach bank {0 1} {
    set data($bank) {}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp -nocase {bank\W*(\d+)} $name -> bank] || $bank > 1} {
        error "macro $name names no bank 0 or 1"
    }
    if {$master eq "fakeram_256x128"} {
        set descriptor($bank) $inst
    } elseif {[regexp -nocase $check_pattern $name]} {
        set check($bank) $inst
    } elseif {[regexp -nocase {lane\W*(\d+)} $name -> lane]} {
        lappend data($bank) [list $lane $inst]
    } else {
        error "macro $name is neither data lane, check nor descriptor"
    }
}
foreach bank {0 1} {
    if {[llength $data($bank)] != 8 || ![info exists check($bank)] || ![info exists descriptor($bank)]} {
        error "bank $bank lacks macros: [llength $data($bank)] data lanes"
    }
    set data($bank) [lsort -integer -index 0 $data($bank)]
}

# Work out the columns: three mirrored pairs, each pair around a channel for its registers
set macro_width [expr {double([[$db findMaster fakeram_256x64] getWidth]) / $dbu}]
set channel [expr {$channel_row_width + 2 * $macro_halo}]
set bank_width [expr {6 * $macro_width + 3 * $channel}]
set strip [expr {floor(($core_width - $bank_width) / 2 / $site_width) * $site_width}]
if {$strip - $macro_halo < $channel_row_width} {
    error [format "side strips of %.2f um leave rows under %.2f um" $strip $channel_row_width]
}
set column_x {}
set x [expr {$core_margin + $strip}]
foreach pair {0 1 2} {
    lappend column_x $x [expr {$x + $macro_width + $channel}]
    set x [expr {$x + 2 * $macro_width + $channel}]
}
set middle_band [expr {$core_height - 4 * $macro_height - 2 * $macro_stack_gap - 2 * $macro_halo}]
puts [format "strips %.2f um, channels %.2f um, middle band %.2f um" $strip $channel $middle_band]

# Place bank 0 against the north edge and bank 1 against the south edge
proc place_sram {inst column row bank} {
    global column_x core_margin core_height macro_height macro_stack_gap outline_grid dbu
    set x [lindex $column_x $column]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set step [expr {$macro_height + $macro_stack_gap}]
    if {$bank == 0} {
        set top [expr {$core_margin + $core_height - [north_gap $core_height]}]
        set y [expr {$top - $row * $step - $height}]
    } else {
        set y [expr {$core_margin + $row * $step}]
    }
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}
set data_slots {{0 0} {0 1} {1 0} {1 1} {2 0} {2 1} {4 0} {4 1}}
foreach bank {0 1} {
    foreach slot $data_slots entry $data($bank) {
        place_sram [lindex $entry 1] {*}$slot $bank
    }
    place_sram $check($bank) 3 0 $bank
    place_sram $descriptor($bank) 5 0 $bank
}

# Keep cells off the macros' pin edges and corners
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# Add taps and end caps, cutting rows at the halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins
source [file dirname [info script]]/pins.tcl

# Report the outline
set out [open $report_dir/floorplan.rpt w]
puts $out [format "die_width_um %.3f\ndie_height_um %.3f" $die_width $die_height]
puts $out [format "core_width_um %.3f\ncore_height_um %.3f" $core_width $core_height]
puts $out [format "cell_area_um2 %.1f\nscan_growth_um2 %.1f\nmacro_area_um2 %.1f" $cell_area $scan_growth $macro_area]
puts $out [format "utilization_pct %.2f\nflops_to_swap %d" $utilization $flop_count]
puts $out [format "side_strip_um %.3f\nchannel_um %.3f\nmiddle_band_um %.3f\nmacro_halo_um %.3f" \
    $strip $channel $middle_band $macro_halo]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
close $out

close_stage floorplan $build_dir/1_floorplan.odb
