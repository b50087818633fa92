# Hand-off views

source [file dirname [info script]]/settings.tcl
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $view_dir
open_stage $build_dir/final.odb
set_thread_count $late_thread_count

# Load one corner alone
# With two corners loaded, the fast model takes the slow clock-to-output and hides hold misses at
# the level above, so every corner is written in a session of its own.
define_corners $corner
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}

# Read the constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the timing model.
read_sdc $::env(VIEW_SDC)
set ::clock_tree_built 1

# Extract and write the parasitics and the timing model
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/$design.$corner.spef
read_spef $view_dir/$design.$corner.spef
write_timing_model -library_name ${design}_$corner $view_dir/$design.$corner.lib
puts "views: $corner parasitics and timing model in $view_dir"

# Write the abstract and the pin order once, with the slow corner
if {$corner eq $setup_corner} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    # List the pins by edge, west and east from south to north, south from west to east
    set die [[ord::get_db_block] getDieArea]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set rows {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$die xMin] + $unit} {
            set edge west
            set position $y
        } elseif {$x >= [$die xMax] - $unit} {
            set edge east
            set position $y
        } elseif {$y <= [$die yMin] + $unit} {
            set edge south
            set position $x
        } else {
            set edge north
            set position $x
        }
        set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
        lappend rows [list $edge $position [$term getName] $layer]
    }
    set out [open $view_dir/$design.pins.txt w]
    puts $out "# edge position_um pin layer"
    foreach row [lsort -index 0 [lsort -index 1 -integer $rows]] {
        lassign $row edge position name layer
        puts $out [format "%-5s %9.3f %s %s" $edge [expr {double($position) / $unit}] $name $layer]
    }
    close $out
    puts "views: abstract and pin order in $view_dir"
}

close_stage views_$corner ""
