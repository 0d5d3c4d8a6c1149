# ------------------------------------------------------------------------------
# place.tcl   Global placement, repair and legalization
# ------------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/common.tcl

# scan.py stitches the chains between global placement and repair, once the
# flops have their positions.
set step $::env(PLACE_STEP)
if {$step ni {global finish shift}} {
    error "PLACE_STEP is global, finish or shift, not $step"
}

# The reset synchronizers' first stages are bounded by set_max_delay from an
# unclocked pin, which check_setup reports as unconstrained.
set async_first_stages {sync_stage_1_n_reg/D$}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

if {$step eq "global"} {
    load_stage $results_dir/4_1_scan.odb $::env(SDC_FUNC)

    # SE pins hang on a free scan_en in this variant of the constraints, and
    # SI pins wait for the chains; every other endpoint must be constrained.
    check_constraints $reports_dir/4_2_constraints.txt "/S\[EI\]\$|$async_first_stages"

    # One tie cell per load, placed beside it
    foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
        set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
        repair_tie_fanout -separation $tie_separation $library/$cell/$port
    }

    buffer_ports

    # Timing-driven placement costs most of the stage's time, so CI may leave
    # it out with GPL_TIMING_DRIVEN=0.
    set placement_options [list -routability_driven -density $place_density]
    if {$::env(GPL_TIMING_DRIVEN)} {
        lappend placement_options -timing_driven
    }
    set_placement_padding -global -left $place_pad_left -right $place_pad_right
    global_placement {*}$placement_options

    write_db $results_dir/4_2_global.odb
}

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

# repair_design splits a high fan-out net with BUFx2 and BUFx3 repeaters, each
# left with up to place_max_fanout loads. In R11 such repeaters on the egress
# load enable and on m_axis_tready set the worst setup classes after routing.
# Each small buffer is sized by its load count: sizes is a list of
# {minimum_loads drive} pairs, largest first.
proc size_repeaters {sizes} {
    set sized [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx(2|3)_ASAP7_75t_(L|SL|R)$} $master -> drive flavour]} { continue }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} { continue }
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        foreach pair $sizes {
            lassign $pair minimum target
            if {$loads >= $minimum} {
                replace_cell [$inst getName] BUFx${target}_ASAP7_75t_$flavour
                dict incr sized BUFx$target
                break
            }
        }
    }
    puts "place: repeaters sized by load: $sized"
}

if {$step eq "finish"} {
    load_stage $results_dir/4_3_stitch.odb $::env(SDC_FUNC)
    check_constraints $reports_dir/4_4_constraints.txt "/SE\$|$async_first_stages"
    estimate_parasitics -placement

    set_max_fanout $place_max_fanout [current_design]
    repair_design -max_utilization $max_utilization
    size_repeaters $repeater_sizes

    set_placement_padding -global -left $place_pad_left -right $place_pad_right
    detailed_placement
    estimate_parasitics -placement

    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
    detailed_placement
    optimize_mirroring
    check_placement -verbose

    estimate_parasitics -placement
    write_db $results_dir/4_place.odb

    # Reports
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set flavours [dict create L 0 SL 0 R 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} { continue }
        incr cells
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set slvt_percent [expr {100.0 * [dict get $flavours SL] / $cells}]

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} > $reports_dir/4_place_setup_func.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_place_electrical.txt

    set report [open $reports_dir/4_place.txt w]
    foreach channel [list $report stdout] {
        puts $channel [format "%-28s %9.1f ps" "setup WNS func at SS" [expr {[sta::worst_slack_cmd max] * 1e12}]]
        puts $channel [format "%-28s %9.1f ps" "setup TNS func at SS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
        puts $channel [format "%-28s %9d" "cells" $cells]
        dict for {flavour count} $flavours {
            puts $channel [format "%-28s %9d  %5.1f %%" "cells $flavour" $count [expr {100.0 * $count / $cells}]]
        }
        puts $channel [format "%-28s %9.1f um2" "standard cell area" $cell_area]
        puts $channel [format "%-28s %9.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    }
    close $report

    if {$slvt_percent > $slvt_cap_percent} {
        error [format "SLVT cells are %.1f %% of the design, above the cap of %d %%" $slvt_percent $slvt_cap_percent]
    }
}

# ------------------------------------------------------------------------------
# Shift mode timing of the placed design
# ------------------------------------------------------------------------------

# A second mode read into the session that repaired the design crashes the
# timer, so shift is timed in a session of its own.
if {$step eq "shift"} {
    load_stage $results_dir/4_place.odb $::env(SDC_SHIFT)
    estimate_parasitics -placement

    set report [open $reports_dir/4_place.txt a]
    foreach channel [list $report stdout] {
        puts $channel [format "%-28s %9.1f ps" "setup WNS shift at SS" [expr {[sta::worst_slack_cmd max] * 1e12}]]
        puts $channel [format "%-28s %9.1f ps" "setup TNS shift at SS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
    }
    close $report
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        > $reports_dir/4_place_setup_shift.txt
}
