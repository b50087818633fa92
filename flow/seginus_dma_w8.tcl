# Eight-window derivative

# Session
set thread_count 8
set late_thread_count 8
set_thread_count $thread_count

# Leave out the masters that the kit update bans, in every repair
set banned_file $::env(LEVEL_BANNED)
set handle [open $banned_file]
foreach line [split [read $handle] \n] {
    if {[llength $line]} {
        lappend dont_use_cells [lindex $line 0]
    }
}
close $handle

# Floorplan
# Core frozen at the derivative's RTL freeze, as the floorplan sized it from the netlist of synth-w8a for 62%
# starting utilization at 1.3 : 1 (run route-w8a)
set frozen_core_width 212.166
set frozen_core_height 276.480

# Global placement
# The base kept its density at the starting utilization, to leave room for the kit-update ECO
set place_density 0.70

# Setup margins
# The derivative starts on the updated kit, so the 20 ps that the base kept for the ECO and the margins of
# the ready ports are left out. The routed repair reads its own extraction, about 6 ps better than the
# later stages (route-c8), so it aims 8 ps high, and the earlier repairs aim as high.
set setup_margin 8
set routed_setup_margin 8
set ready_setup_margins {}
set ready_ports {}
