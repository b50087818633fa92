# Banned instances in a layout

source [file dirname [info script]]/common.tcl
set layout [eco_file [eco_env ECO_LAYOUT]]
set banned_file [eco_file [eco_env ECO_BANNED]]
set_thread_count [eco_env ECO_THREADS 4]

# Read the ban
set banned {}
foreach row [read_rows $banned_file] {
    dict set banned [lindex $row 0] [lindex $row 1]
}
if {[dict size $banned] == 0} {
    puts "check-banned: FAIL no masters in $banned_file"
    exit 1
}

# Count the instances of banned masters
read_db $layout
set cells 0
set found {}
foreach inst [[ord::get_db_block] getInsts] {
    incr cells
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
        dict lappend found $master [$inst getName]
    }
}
if {$cells == 0} {
    puts "check-banned: FAIL $layout holds no instances"
    exit 1
}
set total 0
dict for {master names} $found {
    incr total [llength $names]
    puts [format "check-banned:   %-28s %6d  %s, first %s" $master [llength $names] [dict get $banned $master] \
        [lindex $names 0]]
}
if {$total > 0} {
    puts "check-banned: FAIL $total instances of [dict size $found] banned masters in $layout"
    exit 1
}
puts "check-banned: PASS none of [dict size $banned] banned masters among $cells instances of $layout"
