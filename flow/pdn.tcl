# Power grid

source [file dirname [info script]]/settings.tcl
open_stage $build_dir/1_floorplan.odb

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M8 and M9; the M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $top_strap_pitch -offset $top_strap_offset

# Land the rail stacks on narrow M7 straps. A stack from a rail straight to M9 can't pass an M8 strap
# of the other net, and the rails run along the M8 straps, so whole rails under them would be left
# without a via.
add_pdn_stripe -grid core -layer M7 -width $landing_width -pitch $landing_pitch -offset $landing_offset

# Keep each rail stack a few cuts wide, so that it blocks few signal tracks, and space the cuts
# for the V6 and V8 rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $stack_cut_pitch -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch

# Join the SRAMs' M4 supply pins to the straps over them
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch $stack_cut_pitch -max_columns $macro_via_columns

pdngen

# Check every supply net
foreach net {VDD VSS} {
    check_power_grid -net $net
}

close_stage pdn $build_dir/2_pdn.odb
