# Seginus-dma synthesis

# Optional: defines (NAME=VALUE words), rc (a layer RC script in place of the platform's), derate (the
# late derate of the estimate) and banned (a file whose first word a line is a master to leave out)
set settings [dict create threads 1 defines {} rc {} derate 0.05 banned {} {*}$argv]
foreach key {out top sdc libs rtl} {
    if {![dict exists $settings $key]} {
        error "synth.tcl: give $key on the command line"
    }
}
set out_dir [dict get $settings out]
set top [dict get $settings top]
set_thread_count [dict get $settings threads]

# Read the slow-corner libraries
read_liberty {*}[dict get $settings libs]

# Read the layers and cell outlines for the wire estimate
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef
if {[dict get $settings rc] ne ""} {
    flow_source [dict get $settings rc]
} else {
    flow_source $platform/setRC.tcl
}

# Leave room for layout
# Paths between registers get 5% more late derate than sign-off gives, because placement and the clock tree
# take back part of the estimate, and the frozen layout must end with setup margin for the kit update.
# The eight-window derivative gives 3%: it starts on the updated kit and keeps no setup margin for a kit update.
set_layout_estimate -figures [list derate [dict get $settings derate]]

# Bar cells
# Every flop must be a DFFHQN of LVT, whose SDFH twin is swapped in after the floorplan. Scan flops, latches and
# flops with an asynchronous control have no such twin. ICGx2 of LVT is the only clock gate, because the kit
# update bans the smallest gate.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL* SDF*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    ICGx1_* ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6p67DC* ICGx8DC*
    ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL
}
set_dont_use $barred

# Masters that a kit update bans
if {[dict get $settings banned] ne ""} {
    set banned_masters {}
    set handle [open [dict get $settings banned]]
    foreach line [split [read $handle] \n] {
        if {[llength $line]} {
            lappend banned_masters [lindex $line 0]
        }
    }
    close $handle
    if {![llength $banned_masters]} {
        error "synth.tcl: no master in [dict get $settings banned]"
    }
    set_dont_use $banned_masters
    puts "synth.tcl: [llength $banned_masters] banned masters left out"
}

# Read the design
# The alternate egress buffer holds 16 lines of 512 bits in flops, over the default limit for arrays.
set define_options {}
foreach define [dict get $settings defines] {
    lappend define_options -define $define
}
read_rtl -top $top {*}$define_options {*}[dict get $settings rtl]
set_memory_limit 16384

# Keep registers by name
# The sign-off comparison with the RTL pairs registers, so no register may be joined, dropped as constant or
# stored inverted.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Gate enables
set_clock_gating -cells ICGx2_ASAP7_75t_L

# Read constraints
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Time ports from the registers' clock edge
# Sign-off counts port delays from the mean clock arrival at the registers, so the depth of the clock tree must
# neither lengthen input budgets nor shorten output budgets here. A latency above 0 keeps the tree behind the
# clock gates in the estimate.
set_clock_latency 1 [all_clocks]

# Keep the clock gates that the RTL places
set placed_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $placed_gates]} {
    set_dont_touch $placed_gates
}

# Build
file mkdir $out_dir/hints
synthesize -effort high -stages $out_dir/hints
report_results
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_cell_usage -flat > $out_dir/cells.txt

# Write netlist and hints
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
