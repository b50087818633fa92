# Hold slack at FF of every timing end of a layout, with its class, for the correlation of two extractions
#
# Environment: ENDS_LAYOUT (an .odb), ENDS_PARASITICS (extract, global_route, placement or a SPEF file),
# ENDS_OUT (the table to write), ENDS_THREADS, and the flow's PLATFORM_DIR and SDC_FILE (the mode's
# constraints). The hold cells of the layout are listed too, with the ends that they pad.

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $::env(ENDS_THREADS)
set parasitics $::env(ENDS_PARASITICS)

# The fast corner alone, as sign-off times hold
read_libraries
read_db $::env(ENDS_LAYOUT)
foreach lib [concat [corner_libs $hold_corner] $macro_libs] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
switch -- $parasitics {
    extract {
        extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    }
    global_route {
        set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
        estimate_parasitics -global_routing
    }
    placement {
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
    }
    default {
        if {![file exists $parasitics]} {
            error "hold_ends: no parasitics file $parasitics"
        }
        read_spef $parasitics
    }
}
set block [ord::get_db_block]

source [file dirname [info script]]/hold_end_table.tcl
lassign [write_hold_ends $::env(ENDS_OUT)] count unread
puts "hold_ends: $count ends timed, $unread untimed, hold WNS [format %.3f [worst_slack -min]] ps"
