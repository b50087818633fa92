# Scan chain stitching

source [file dirname [info script]]/settings.tcl
open_stage $build_dir/4_gplace.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the flops of each clock, following the clock through buffers, inverters and clock gates
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "CLK"} {
                lappend sinks $inst
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $sinks
}

set flop_total 0
foreach clock $scan_clock_ports {
    set flops($clock) [clock_sinks [[$block findBTerm $clock] getNet]]
    incr flop_total [llength $flops($clock)]
    foreach inst $flops($clock) {
        set domain([$inst getName]) $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![info exists domain([$inst getName])]} {
        error "scan flop [$inst getName] is on neither clock"
    }
}

# Share the chains between the clocks by their flop counts, at least one each
set remaining $scan_chain_count
foreach clock [lrange $scan_clock_ports 1 end] {
    set share [expr {max(1, round(double($scan_chain_count) * [llength $flops($clock)] / $flop_total))}]
    set chain_count($clock) $share
    incr remaining -$share
}
set chain_count([lindex $scan_clock_ports 0]) $remaining

# Order each clock's flops into equal chains: one vertical stripe a chain, up its west half
# and down its east half, so that a chain starts and ends near the south edge
set chains {}
foreach clock $scan_clock_ports {
    set placed {}
    foreach inst $flops($clock) {
        lassign [$inst getLocation] x y
        lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set count $chain_count($clock)
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set stripe [lrange $placed $first $last]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        set order {}
        foreach entry [concat $up $down] {
            lappend order [lindex $entry 2]
        }

        # Never end a chain on a synchronizer's first stage
        set end [expr {[llength $order] - 1}]
        while {$end >= 0 && [string match $synchronizer_first_stage [[lindex $order $end] getName]]} {
            incr end -1
        }
        if {$end < 0} {
            error "chain of $clock holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

        set x_sum 0
        foreach entry $stripe {
            incr x_sum [lindex $entry 0]
        }
        lappend chains [list [expr {$x_sum / [llength $stripe]}] $clock $order]
    }
}

# Give each clock its own block of scan port pairs, in the order of the clock list, so that the constraints
# can time every scan pin against the clock of its chain. Within a block the chains take the pairs in the
# same west to east order.
set ports {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set in [$block findBTerm "$scan_in_port\[$index\]"]
    set out [$block findBTerm "$scan_out_port\[$index\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
        error "scan port pair $index is missing"
    }
    set box [[lindex [$in getBPins] 0] getBBox]
    lappend ports [list [$box xMin] $index]
}
set pairs {}
set first_index 0
foreach clock $scan_clock_ports {
    set block_ports {}
    foreach port $ports {
        set index [lindex $port 1]
        if {$index >= $first_index && $index < $first_index + $chain_count($clock)} {
            lappend block_ports $port
        }
    }
    set clock_chains [lsearch -all -inline -exact -index 1 $chains $clock]
    foreach chain [lsort -integer -index 0 $clock_chains] port [lsort -integer -index 0 $block_ports] {
        lappend pairs [list [lindex $port 1] $chain]
    }
    incr first_index $chain_count($clock)
}
set pairs [lsort -integer -index 0 $pairs]

# Remove the buffers and tie cells that held an output low, once nothing reads them
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|TIE|HB)} $master]} {
            return
        }
        set next "NULL"
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc port_net {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from its scan input through SI and QN to its scan output
set out [open $report_dir/scan_chains.rpt w]
puts $out "# chain clock length parity scan_in scan_out; then position, inversions to QN, flop"
puts $out "# Every SDFH inverts from SI to QN, so scan_out carries scan_in inverted once a flop."
foreach pair $pairs {
    lassign $pair index chain
    lassign $chain center clock order
    set in [$block findBTerm "$scan_in_port\[$index\]"]
    set out_port [$block findBTerm "$scan_out_port\[$index\]"]

    set net [port_net $block $in]
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $net
        set net [output_net $block $inst]
    }
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    remove_dead_driver $old

    set length [llength $order]
    puts $out [format "chain %d %s %d %s %s %s" $index $clock $length \
        [expr {$length % 2 ? "odd" : "even"}] [$in getName] [$out_port getName]]
    set position 0
    foreach inst $order {
        puts $out [format "  %d %d %s" $position [expr {$position + 1}] [$inst getName]]
        incr position
    }
    puts "scan chain $index: $clock, $length flops"
}
close $out

# Summarize the chains
set summary [open $report_dir/scan_summary.rpt w]
foreach clock $scan_clock_ports {
    puts $summary [format "clock %s flops %d chains %d" $clock [llength $flops($clock)] $chain_count($clock)]
}
close $summary

close_stage stitch $build_dir/5_stitch.odb
