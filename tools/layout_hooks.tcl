# Layout tool commands

# The flow and the ECO call these names, so that a change of layout tool touches only this file

# Mean late clock arrival at the registers of a clock at a corner
proc clock_mean_arrival {clock corner} {
    return [mean_clock_arrival $clock $corner]
}

# Repair timing on the extracted routes and route the changes
proc repair_extracted_routes {args} {
    repair_routed_timing {*}$args
}

# The same, with hold repaired only at the ends under the margin
proc repair_extracted_routes_missed_hold {args} {
    repair_routed_timing {*}$args -hold_args {-hold_missed_only}
}

# Let the parasitic estimates follow an extraction rules file
proc estimate_from_rules {rules} {
    set_extraction_rules_file $rules
}

# Repair hold only at the ends under the margin; by default the repair pads ends that meet it too
proc repair_hold_missed {margin max_utilization} {
    repair_timing -hold -hold_margin $margin -max_utilization $max_utilization -hold_missed_only
}
