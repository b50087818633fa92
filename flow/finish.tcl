# Fill and final views

source [file dirname [info script]]/settings.tcl
open_stage $build_dir/10_vtswap.odb
set_thread_count $late_thread_count
read_timing
set block [ord::get_db_block]

# Fill the rows in every threshold flavour, and join every supply pin
set filler_cells {}
foreach tag $vt_tags {
    foreach master $filler_masters {
        lappend filler_cells ${master}_$tag
    }
}
filler_placement $filler_cells
global_connect
check_placement

# Write the database and the layout before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Write the netlist for the equivalence proof, without the physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# Time the layout behind the tree with the routed parasitics of the sign-off extractor, and the ports from
# the register that sign-off picks at SS. Fill adds no wire.
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build_dir/9_route.spef
set_port_max_delays [port_reference_offset] {}
report_slack final
report_tree $report_dir/final_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt
report_design_area > $report_dir/final_summary.rpt

close_stage finish ""
