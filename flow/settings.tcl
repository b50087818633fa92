# Layout settings

# Commands of the layout tool
source [file dirname [info script]]/../tools/layout_hooks.tcl

# Design and folders
set design seginus_dma
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
file mkdir $report_dir

# Session
set thread_count 6
set late_thread_count 8
set_thread_count $thread_count

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}
proc corner_libs {corner} {
    global platform_dir vt_tags
    set libs {}
    foreach vt $vt_tags {
        set folder $platform_dir/lib/NLDM
        lappend libs $folder/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend libs $folder/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        lappend libs $folder/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend libs $folder/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        lappend libs $folder/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $libs
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx1_*}
# Free the delay cells in RVT and LVT for hold repair alone, where they give about 1.6 times the delay
# of a BUFx2 for their area. Left free for the other repairs, they became port buffers and setup
# buffers (run route-h1). The SLVT ones stay barred.
set hold_delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Floorplan
set site_name asap7sc7p5t
set core_utilization 0.62
set aspect_ratio 1.3
# Core frozen at RTL freeze, sized for the utilization and aspect ratio above (run route-g1)
set frozen_core_width 193.104
set frozen_core_height 251.100
set outline_grid 2.16
set core_margin 2.16
set macro_halo 1.08
# Stacked SRAMs stand one grid step apart. Abutted, the upper macro's lowest M4 pin lies 0.048 um
# from the lower macro's M4 obstruction, which the spacing rule of wide metal does not allow.
set macro_stack_gap 2.16
set channel_row_width 14.04
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_edge_margin 3.0

# Power grid
# Supply comes in at bumps on the M9 straps, each rail on a 50 um pitch, and the SRAMs draw most of
# it. Nine M9 pitches make one bump pitch, so both rails' bumps land on straps (VSS half a bump pitch
# over), and a 16 um pad covers three straps of its rail. M8 runs at the densest pitch that keeps the
# wide-metal spacing between the rails. Narrow landing straps on the M8 pitch give every channel
# between SRAM columns two rail stacks of each net, where one left its far rows 20 mV down. The rail
# stacks are two cuts wide, so that they block no more tracks than half as many at four.
set rail_width 0.018
set strap_width 1.6
set strap_pitch 5.4
set strap_offset 2.7
set top_strap_pitch 5.556
set top_strap_offset 4.0
set landing_width 0.288
set landing_pitch 5.4
set landing_offset 2.928
set rail_via_columns 2
set macro_via_columns 4
set stack_cut_pitch 0.078
set upper_cut_pitch 0.114
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Scan
set scan_chain_count 16
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_clock_ports {clk hclk}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set synchronizer_first_stage {*stage1*}
set chain_end_skew 15
set plain_sequential_pattern {^(DFF|DHL|DLL)}

# Global placement
set place_density 0.62
set place_seed 1
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set route_adjustment 0.25

# Placement and timing
set setup_corner SS
set hold_corner FF
set setup_margin 20
# The repair on the routed design reads its own extraction, which showed setup about 6 ps better than
# the extraction of the later stages (route-c8: +22.0 against +15.7 ps), so it aims that much higher
set routed_setup_margin 28
# The kit-update measurement cost the paths from ae_ready 29 ps and those from pe_ready 12 ps, with
# every banned cell swapped and no repair, and a path from a port has no slack to borrow. Every
# repair and the threshold swap time them with the input delay raised by this much, so that the frozen
# design keeps that slack in hand for the ECO.
set ready_setup_margins {ae_ready 15 pe_ready 15}
set ready_ports [dict keys $ready_setup_margins]
set slew_margin 10
set cap_margin 10
set repair_max_utilization 75

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_pin clk
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_tries 10
set macro_clock_buffer_delay 25
set macro_clock_wire_delay 0.6
# Clock the SRAMs ahead of the registers that write them. Their 50 ps hold time against a 20 ps clock
# to output at FF took 4,900 hold buffers when they were clocked at the register mean (route-g1). The
# write side has the setup slack for it, and the read path to the capture registers gains the same.
set macro_clock_advance 90

# Hold margins. The repairs pad only the ends under their margin: by default the repair also pads ends that
# meet it, and 5,695 of route-h6's 10,692 traced hold cells padded ends that already met 10 ps (run
# hold-h6). The routed repair reads the exact extraction, whose hold at FF came within 3 ps of sign-off's
# parasitics at most scan and register ends under 20 ps (hold-h6). On route-k3, whose routed repair left
# every end at 3.5 ps or more on the exact extraction, one scan end read -2.4 ps at sign-off. Sign-off's
# own 8 ps of uncertainty is already in the constraints. The earlier repairs on the estimates aim lower
# still than their old 10 ps, so that ends which only the estimates put under it are left to the routed
# repair.
set hold_margin 5
set routed_hold_margin 10
# SRAM inputs keep a wider margin on the estimates: their ends came up to 27 ps worse at sign-off than on
# the global routes, as the wires along the macro edge route, and up to 14 ps worse than on the exact
# extraction (hold-h6)
set macro_hold_margin 20
set routed_macro_hold_margin 10
# The constraints count port delays from a register whose clock arrives near the mean. With both corners
# loaded the flow picks that register over both, and at FF its clock came 7.7 ps later than the one that
# sign-off picks at FF alone, so the flow saw hold from the core's input ports that much better
# (hold-h6). The hold repairs lower the minimum input delay of those ports by this much.
set port_hold_margin 8

# Global route
set route_signal_layers {M2 M7}
set route_clock_layers {M4 M7}
set antenna_ratio_margin 10
# The SRAM write data nets run from the middle band to both banks, and their far hold buffers routed
# to half as much slew again as their global routes showed
set route_slew_margin 40

# Detailed route
set route_seed 1

# Threshold swap: slack in ps beyond the setup margin that a cell needs in each round
set vt_swap_steps {120 50 20}
# Put a cell back when it keeps less than the margin and this much, because the swaps of one round
# add up on a shared path (route-h5 ended 0.7 ps under the margin)
set vt_swap_guard 1.0
# Keep swapped outputs 10% under the libraries' 320 ps slew limit at SS
set vt_swap_max_slew 288

# Finish
set filler_masters {FILLERxp5_ASAP7_75t FILLER_ASAP7_75t}

# Stage helpers
proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

proc read_timing {} {
    global macro_libs sdc_file dont_use_cells platform_dir upper_layer_resistance
    global setup_corner hold_corner signal_layers clock_layers
    define_corners $setup_corner $hold_corner
    # Read the SRAMs' one typical view into both corners
    foreach corner [list $setup_corner $hold_corner] {
        foreach lib [concat [corner_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_sdc $sdc_file
    set_dont_use $dont_use_cells

    # Wire RC, with the straps' resistance that the platform leaves out
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $upper_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

}

# Report insertion delay and skew of each clock
proc report_tree {file_name} {
    global setup_corner hold_corner
    set out [open $file_name w]
    foreach clock {clk hclk} {
        foreach corner [list $setup_corner $hold_corner] {
            puts $out [format "%s_%s_latency_ps %.1f" $clock $corner [clock_mean_arrival $clock $corner]]
        }
    }
    close $out
    report_clock_skew -digits 1 >> $file_name
    report_clock_skew -hold -digits 1 >> $file_name
}

# Report setup at the slow corner and hold at the fast corner
proc report_slack {stage} {
    global setup_corner hold_corner report_dir
    set out [open $report_dir/${stage}_timing.rpt w]
    foreach {name kind corner} [list setup max $setup_corner hold min $hold_corner] {
        set wns [worst_slack -$kind -corner $corner]
        set tns [total_negative_slack -$kind -corner $corner]
        puts $out [format "%s_corner %s\n%s_wns_ps %.1f\n%s_tns_ps %.1f" $name $corner $name $wns $name $tns]
    }
    close $out
    report_checks -path_delay max -corner $setup_corner -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup.rpt
    report_checks -path_delay min -corner $hold_corner -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_hold.rpt
}

# Repair setup at the slow corner and hold at the fast corner. The SRAM inputs get a wider hold
# margin for the repair alone, because their typical-only view and the wires along the macro edge
# leave them short at sign-off otherwise.
proc repair_slack {slew_margin} {
    global setup_margin hold_margin macro_hold_margin repair_max_utilization cap_margin
    set pins [macro_clock_pins]
    set_clock_uncertainty -hold $macro_hold_margin $pins
    raise_ready_delay
    repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
    lower_port_hold_delay
    repair_hold $hold_margin

    # Hold buffers on long wires can break the slew limit, and the slew repair can cost hold: repair
    # each once more
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
    repair_hold $hold_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
    unset_clock_uncertainty -hold $pins
    repair_scan_enable $slew_margin
}

# Clock pins of the SRAMs
proc macro_clock_pins {} {
    global macro_clock_pin
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/$macro_clock_pin]
        }
    }
    return $pins
}

# Lower the minimum input delay of the core's input ports for a hold repair, so that the flow times their hold
# no better than sign-off does at FF alone. Reading the constraints again restores it.
proc lower_port_hold_delay {} {
    global port_hold_margin
    set ports [concat $::west_inputs $::east_inputs [get_ports rst_n] $::mode_inputs $::core_scan_inputs]
    set_input_delay {*}$::core_outside -min [expr {-$port_hold_margin}] -add_delay $ports
}

# The constraints count port delays from the register whose clock arrives nearest the mean. Sign-off picks
# it at each corner alone, the flow over both corners at once, and at SS the register that sign-off picked
# was clocked 7.9 ps later than the flow's on route-i2: the flow saw ae_ready at +35.3 ps where sign-off saw
# +27.4 ps. This gives the slow-corner clock arrival of the core clock's register nearest that corner's mean
# less that of the flow's register; 0 before the tree, where the delays count from the clock edge.
proc port_reference_offset {} {
    global setup_corner
    set at [lsearch -exact $::core_outside -reference_pin]
    if {$at < 0} {
        return 0.0
    }
    set chosen [lindex $::core_outside [expr {$at + 1}]]
    set arrivals [::clock_arrival::sinks clk]
    if {![dict exists $arrivals $setup_corner]} {
        error "port_reference_offset: no $setup_corner clock arrivals at the registers of clk"
    }
    set pins [dict get $arrivals $setup_corner]
    set mean [::clock_arrival::mean $pins]
    set nearest ""
    set gap 1e9
    dict for {pin time} $pins {
        if {abs($time - $mean) < $gap} {
            set nearest $pin
            set gap [expr {abs($time - $mean)}]
        }
    }
    set offset [expr {[get_property $nearest arrival_max_rise] - [get_property $chosen arrival_max_rise]}]
    puts [format "port reference of clk: %s, at %s alone %s, %+.1f ps" [get_full_name $chosen] $setup_corner \
        [get_full_name $nearest] $offset]
    return $offset
}

# Set the maximum delays of the core clock's ports, counted from a register whose clock arrives offset ps
# after the flow's: with port_reference_offset, the register that sign-off picks at SS, so that no repair
# counts on time that sign-off does not give, nor gives away time that it does; with 0, the constraints' own
# delays. Each call sets the delays in place of the earlier ones, which these ports allow, as each is timed
# against one clock. The ready ports' input delay is then raised by their margins, when given: a delay added
# on top of another of the same clock counts where it is the worse one. The fabric clock's ports and the test
# pins keep the constraints' delays, as their budgets are half a period or more. Reading the constraints
# again restores every delay too.
proc set_port_max_delays {offset margins} {
    set_input_delay {*}$::core_outside -max [expr {$::west_port_max + $offset}] $::west_inputs
    set_input_delay {*}$::core_outside -max [expr {$::east_input_max + $offset}] $::east_inputs
    set_input_delay {*}$::core_outside -max [expr {0.5 * $::core_period + $offset}] [get_ports rst_n]
    set_output_delay {*}$::core_outside -max [expr {$::west_port_max - $offset}] [get_ports in_ready]
    set_output_delay {*}$::core_outside -max [expr {$::east_output_max - $offset}] $::east_outputs
    dict for {port margin} $margins {
        set_input_delay {*}$::core_outside -max [expr {$::east_input_max + $offset + $margin}] -add_delay \
            [get_ports $port]
    }
}

# Port delays for a repair: aligned with sign-off, and the ready ports raised by their margins
proc raise_ready_delay {} {
    set_port_max_delays [port_reference_offset] $::ready_setup_margins
}

# Repair hold at the ends under the margin, with the delay cells free
proc repair_hold {margin} {
    global hold_delay_cells repair_max_utilization
    unset_dont_use $hold_delay_cells
    repair_hold_missed $margin $repair_max_utilization
    set_dont_use $hold_delay_cells
}

# Repair the scan enable tree. Both modes hold scan_en by case analysis, and the timer computes no
# slew on a constant net, so repair sees its tree only with the case taken off. The constraints are
# read again after it.
proc repair_scan_enable {slew_margin} {
    global scan_enable_port sdc_file cap_margin repair_max_utilization
    unset_case_analysis [get_ports $scan_enable_port]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_utilization $repair_max_utilization
    read_sdc $sdc_file
}

proc open_stage {checkpoint} {
    global stage_start
    set stage_start [clock milliseconds]
    read_db $checkpoint
}

proc close_stage {stage checkpoint} {
    global stage_start report_dir
    if {$checkpoint ne ""} {
        write_db $checkpoint
    }
    set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
    set peak_kb 0
    set status [open /proc/self/status]
    foreach line [split [read $status] \n] {
        if {[regexp {^VmHWM:\s+(\d+)} $line -> peak_kb]} {
            break
        }
    }
    close $status
    set out [open $report_dir/${stage}_run.rpt w]
    puts $out [format "stage %s\nseconds %.1f\npeak_memory_mb %.0f" $stage $seconds [expr {$peak_kb / 1024.0}]]
    close $out
    puts [format "%s: %.1f s, peak memory %.0f MB" $stage $seconds [expr {$peak_kb / 1024.0}]]
}

# Settings of a level other than the base, in place of those above
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}
