# Banned masters in the frozen layout

source [file dirname [info script]]/common.tcl
set start_db [eco_file [eco_env ECO_START]]
set banned_file [eco_file [eco_env ECO_BANNED]]
set swap_file [eco_file [eco_env ECO_SWAP]]
set report_file [eco_env ECO_REPORT]
set_thread_count [eco_env ECO_THREADS 4]
file mkdir [file dirname $report_file]

# Read the ban and the swap table
proc read_columns {path} {
    set rows {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[llength $line] > 0} {
            lappend rows $line
        }
    }
    close $handle
    return $rows
}
set reasons {}
foreach row [read_columns $banned_file] {
    dict set reasons [lindex $row 0] [lindex $row 1]
}
set targets {}
foreach row [read_columns $swap_file] {
    dict set targets [lindex $row 0] [lrange $row 1 2]
}
foreach master [dict keys $reasons] {
    if {![dict exists $targets $master]} {
        puts "banned-count: FAIL $master has no row in $swap_file"
        exit 1
    }
}

# Count the instances of every master
read_db $start_db
set db [ord::get_db]
set counts {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    dict incr counts $name
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr total
    }
}

# Tabulate each banned master with its replacement
set rows {}
set banned_total 0
set reason_totals {}
foreach master [dict keys $reasons] {
    set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    lassign [dict get $targets $master] target kind
    set old [$db findMaster $master]
    set new [$db findMaster $target]
    if {$new eq "NULL"} {
        set fit "not in layout libraries"
    } elseif {$old eq "NULL"} {
        set fit "-"
    } elseif {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]} {
        set fit same
    } else {
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set fit [format "%.3f um wider" [expr {double([$new getWidth] - [$old getWidth]) / $units}]]
    }
    if {$count > 0 && $fit ne "same"} {
        puts "banned-count: FAIL $count instances of $master, whose replacement $target does not fit in place ($fit)"
        exit 1
    }
    lappend rows [list $master [dict get $reasons $master] $count $target $kind $fit]
    incr banned_total $count
    dict incr reason_totals [regsub {_\d+$} [dict get $reasons $master] ""] $count
}
set rows [lsort -index 2 -integer -decreasing [lsort -index 0 $rows]]

# Write the table, masters with instances first
set out [open $report_file w]
set line [format "%-28s %-24s %9s  %-28s %-10s %s" master reason instances replacement kind footprint]
puts $out $line
puts "banned-count: $line"
foreach row $rows {
    set line [format "%-28s %-24s %9d  %-28s %-10s %s" {*}$row]
    puts $out $line
    puts "banned-count: $line"
}
set used [llength [lsearch -all -index 2 -not -exact $rows 0]]
set summary [format "%d instances of %d banned masters (%d of them used) among %d cells without fill and taps" \
    $banned_total [llength $rows] $used $total]
puts $out "# $summary"
dict for {reason count} $reason_totals {
    puts $out "# $reason $count"
    puts "banned-count: $reason $count instances"
}
close $out
puts "banned-count: $summary"
