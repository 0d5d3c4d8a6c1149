# ------------------------------------------------------------------------------
# finish.tcl   Fill, final database, netlist, parasitics and constraints
# ------------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/helpers.tcl

set step $::env(FINISH_STEP)
if {$step ni {fill final}} {
    error "FINISH_STEP is fill or final, not $step"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

if {$step eq "fill"} {
    read_db $results_dir/5_route.odb
    fill_rows
    write_db $results_dir/6_fill.odb
}

# ------------------------------------------------------------------------------
# Final database, netlist, parasitics and constraints
# ------------------------------------------------------------------------------

if {$step eq "final"} {
    set ::clock_tree_built 1
    load_stage $results_dir/6_eco.odb $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]

    rename_clashing_nets

    # Extraction drops the router's patches, so the database and DEF are
    # written first.
    write_db  $results_dir/7_final.odb
    write_def $results_dir/7_final.def
    write_verilog -remove_cells $non_logic_cells $results_dir/7_final.v

    extract_and_read [list ss $results_dir/7_final_ss.spef ff $results_dir/7_final_ff.spef]
    write_sdc -no_timestamp $results_dir/7_final.sdc

    report_clock_skew -setup > $reports_dir/7_final_skew.txt
    report_clock_skew -hold >> $reports_dir/7_final_skew.txt
    report_check_types -max_slew -max_capacitance -violators > $reports_dir/7_final_electrical.txt
    path_reports 7_final
    stage_report 7_final
}
