# ------------------------------------------------------------------------------
# worst_paths.tcl   Worst setup endpoints at SS grouped by unit
# ------------------------------------------------------------------------------

# Run as: FLOW_HOME=DIR KIT_DIR=DIR CHECK_DB=FILE CHECK_SPEF=FILE [PATH_COUNT=N]
#         openroad -no_splash -exit -threads 4 scripts/worst_paths.tcl
# Exit status 2 when the check cannot run.

set script_dir [file dirname [file normalize [info script]]]
foreach name {CHECK_DB CHECK_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "ERROR cannot report paths: $name is unset or missing"
        exit 2
    }
}
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]

set ::env(RESULTS) [file join [pwd] build worst_paths]
set ::env(REPORTS) $::env(RESULTS)
set ::env(THREADS) 4
set ::env(TEST_CONTROLS_FREE) 0
source $script_dir/../flow/common.tcl
set ::clock_tree_built 1
load_stage $::env(CHECK_DB) constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(CHECK_SPEF)

# Unit of a pin: the first part of its instance name, or the port's bus
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        regsub {\[.*$} [get_full_name $pin] {} name
        return "port $name"
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    regsub {\..*$} $name {} name
    regsub {\\?\[\d+\\?\]} $name {[n]} name
    return $name
}

set found {}
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count $count \
                  -endpoint_path_count 1] {
    lappend found [list [get_property $path slack] $path]
}
if {![llength $found]} {
    puts "ERROR cannot report paths: no setup path found"
    exit 2
}
set paths [lmap entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {lindex $entry 1}]
set classes [dict create]
puts [format "%9s  %-48s %s" "slack ps" startpoint endpoint]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    puts [format "%9.1f  %-48s %s" $slack [get_full_name $start] [get_full_name $end]]
    set class "[unit_of $start] to [unit_of $end]"
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack]
    }
    lassign [dict get $classes $class] number worst
    dict set classes $class [list [incr number] [expr {min($worst, $slack)}]]
}
puts ""
puts [format "%-64s %6s %9s" class paths "worst ps"]
dict for {class entry} $classes {
    lassign $entry number worst
    puts [format "%-64s %6d %9.1f" $class $number $worst]
}
