# Extraction of the routed layout by the extractor that sign-off uses
#
# The layout tool's own extraction put one path of route-i1 at +24.3 ps of setup where sign-off's parasitics
# gave -3.0 ps, because two nets on it came out with a fifth less capacitance (run slack-i1). This stage
# extracts the routed layout with OpenROAD's extractor and the kit's rules, the via resistances of the kit's
# layer RC script, and writes the SPEF that the threshold swap and the final report time with.

source [file dirname [info script]]/settings.tcl
read_libraries
read_def $build_dir/9_route.def

# Via resistances from the kit's layer RC script, given there in kilohms
set rc_script [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $rc_script] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr vias
    }
}
close $rc_script
if {$vias == 0} {
    error "extract: no via resistance in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_route.spef
puts "extract: $vias via layers, parasitics in $build_dir/9_route.spef"
