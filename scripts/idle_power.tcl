# Standard-cell power of one activity window

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $::env(POWER_THREADS)

# Read the layout with the slow corner alone
read_libraries
read_def $::env(POWER_DEF)
foreach lib [concat [corner_libs $setup_corner] $macro_libs] {
    read_liberty $lib
}
# Propagate the clocks where the layout holds its clock tree (the tree builder's clkbuf_ cells), as the
# flow does after the tree is built. With ideal clocks the report moves about 0.2 mW of internal power from
# the clock group into the sequential one, at the same total, and the groups no longer compare with sign-off's.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $sdc_file
puts "idle_power: clocks [expr {$::clock_tree_built ? {propagated through the clock tree} : {ideal}}]"
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Take extracted parasitics where routing gave them, else estimate the wires from placement
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "idle_power: parasitics from $::env(POWER_SPEF)"
} else {
    estimate_parasitics -placement
    puts "idle_power: parasitics estimated from placement"
}

# Annotate each window's activity and report
foreach {name saif} $::env(POWER_SAIFS) {
    read_saif -scope $::env(POWER_SCOPE) $saif
    puts "idle_power: window $name"
    report_power -digits 4
}
