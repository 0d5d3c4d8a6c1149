# ------------------------------------------------------------------------------
# capture_sta.tcl   Capture mode slack at one corner
# ------------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set root_dir   [file dirname $script_dir]

proc stop {reason} {
    puts "ERROR cannot time capture: $reason"
    exit 2
}

proc setting {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return $::env($name)
    }
    return $default
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set database [setting DB $root_dir/build/bilby_hpart/7_final.odb]
set corner   [setting CORNER ss]
set spef     [setting SPEF ""]
set sdc      [setting SDC $root_dir/constraints/capture.sdc]
set clocks   [setting CLOCKS propagated]

if {$corner ni {ss ff}} {
    stop "CORNER is ss or ff, not $corner"
}
if {$clocks ni {propagated ideal}} {
    stop "CLOCKS is propagated or ideal, not $clocks"
}
foreach {name file} [list DB $database SDC $sdc] {
    if {![file isfile $file]} {
        stop "$name file $file is missing"
    }
}
if {$spef ne "" && ![file isfile $spef]} {
    stop "SPEF file $spef is missing"
}

# common.tcl reads these. The kit sits beside the design folder of the build.
set report_dir [setting CHECK_REPORTS $root_dir/build/checks]
foreach {name value} [list FLOW_HOME /opt/orfs/flow \
                           KIT_DIR [file normalize [file dirname $database]/../kit] \
                           THREADS 3] {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}
set ::env(RESULTS) $report_dir
set ::env(REPORTS) $report_dir
set report_file $report_dir/capture_$corner.txt

# ------------------------------------------------------------------------------
# Design, corner and parasitics
# ------------------------------------------------------------------------------

# One corner a session, as for the timing views
if {[catch {
    source $root_dir/flow/common.tcl
    source $platform_dir/liberty_suppressions.tcl
    foreach library [corner_libraries $corner] {
        read_liberty $library
    }
    read_db $database
    if {[ord::get_db_block] eq "NULL"} {
        error "$database holds no block"
    }
    source $kit_dir/setRC_m7.tcl
} reason]} {
    stop $reason
}

proc read_parasitics {} {
    if {$::spef ne ""} {
        read_spef $::spef
    } else {
        estimate_parasitics -placement
    }
}

# A register on the clock port's own net means that no tree is built yet.
proc tree_built {} {
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_pins [get_full_name $pin] 1
    }
    foreach port {clk_core clk_cfg clk_nb} {
        set bterm [[ord::get_db_block] findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no clock port $port"
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $register_pins [string map {\\ {}} $name]]} {
                return 0
            }
        }
    }
    return 1
}

# The mean arrival that the port budgets count from needs parasitics, and a
# load set after them is timed wrongly until they are read again.
if {[catch {
    read_parasitics
    if {$clocks eq "propagated"} {
        if {![tree_built]} {
            error "$database has no clock tree; give CLOCKS=ideal for a placed database"
        }
        set ::clock_tree_built 1
    }
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} sdc_reason]
    set sdc_messages [utl::teeStringEnd]
    if {$failed} {
        error "reading $sdc: $sdc_reason"
    }
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
    read_parasitics
} reason]} {
    stop $reason
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if {[catch {
    set findings [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $sdc_messages]
    if {![llength [all_clocks]]} {
        lappend findings "the constraints define no clock"
    }
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    foreach line [split [utl::redirectStringEnd] \n] {
        if {[string trim $line] ne ""} {
            lappend findings $line
        }
    }
} reason]} {
    stop $reason
}

# ------------------------------------------------------------------------------
# Slack by check
# ------------------------------------------------------------------------------

if {[catch {
    # Worst slack of each check among the worst endpoints of every path group.
    # OpenSTA names roles such as "output setup" or "gated clock hold", which
    # count with setup or hold; any other role gets a line of its own.
    set worst [dict create]
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
            set role [$end check_role]
            regsub {^.*\m(setup|hold)$} $role {\1} check
            set slack [$end slack]
            if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
                dict set worst $check $slack
            }
        }
    }

    # Without an asynchronous set or clear pin there is nothing to recover from
    set async_pins [llength [all_registers -async_pins]]

    set lines {}
    set negative 0
    set checks {setup hold recovery removal}
    foreach check [dict keys $worst] {
        if {$check ni $checks} {
            lappend checks $check
        }
    }
    foreach check $checks {
        if {[dict exists $worst $check]} {
            set slack [dict get $worst $check]
            if {$slack < 0} {
                incr negative
            }
            lappend lines [format "%-4s  %-9s WNS %9s ps" [expr {$slack < 0 ? "FAIL" : "PASS"}] $check [ps $slack]]
        } elseif {$check in {recovery removal} && !$async_pins} {
            lappend lines [format "NOTE  %-9s no check, since no register has an asynchronous set or clear pin" $check]
        } else {
            lappend findings "no $check path found"
        }
    }

    # The resets carry transitions in this mode only, so each gets its own line
    foreach port {rst_core_n rst_cfg_n rst_nb_n} {
        foreach {side check} {max setup min hold} {
            set slack ""
            foreach end [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 \
                             -endpoint_path_count 1] {
                if {$slack eq "" || [$end slack] < $slack} {
                    set slack [$end slack]
                }
            }
            if {$slack eq ""} {
                lappend findings "no $check path from $port"
                continue
            }
            if {$slack < 0} {
                incr negative
            }
            lappend lines [format "%-4s  %-9s WNS %9s ps from %s" [expr {$slack < 0 ? "FAIL" : "PASS"}] $check \
                [ps $slack] $port]
        }
    }
} reason]} {
    stop $reason
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set parasitics [expr {$spef ne "" ? "SPEF $spef" : "placement estimate"}]
set channel [open $report_file w]
puts $channel "capture mode at $corner"
puts $channel "database    $database"
puts $channel "constraints $sdc"
puts $channel "parasitics  $parasitics"
puts $channel "clocks      $clocks"
puts $channel ""
foreach line $lines {
    puts $channel $line
    puts $line
}
foreach finding $findings {
    puts $channel "FAIL  constraints $finding"
}
foreach finding [lrange $findings 0 9] {
    puts "FAIL  constraints $finding"
}
if {[llength $findings] > 10} {
    puts "FAIL  constraints and [expr {[llength $findings] - 10}] more lines in the report"
}
close $channel

report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
if {$async_pins} {
    report_checks -path_delay min_max -to [all_registers -async_pins] -group_path_count 3 \
        -format full_clock_expanded -digits 1 >> $report_file
}

puts "capture_sta: $corner, $parasitics, clocks $clocks, $negative negative, [llength $findings] constraint findings, report $report_file"
exit [expr {$negative || [llength $findings] ? 1 : 0}]
