# ------------------------------------------------------------------------------
# libraries.tcl   Kit views that a consumer of the block reads
# ------------------------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../../flow]
source $flow_dir/settings.tcl

# The flow's common.tcl reads the kit and cell LEFs and lists each corner's
# Liberty files. It finds the kit and the platform through the environment,
# so KIT_LEF and PLATFORM must sit where the flow puts them.
proc read_cell_views {platform kit_lef corner out} {
    set platform [file normalize $platform]
    set kit_lef  [file normalize $kit_lef]
    if {[file tail $platform] ne "asap7" || [file tail [file dirname $platform]] ne "platforms"} {
        error "PLATFORM $platform is not a FLOW_HOME/platforms/asap7 folder"
    }
    if {[file tail $kit_lef] ne "asap7_tech_m7.lef"} {
        error "KIT_LEF $kit_lef is not a kit's asap7_tech_m7.lef"
    }

    set ::env(FLOW_HOME) [file dirname [file dirname $platform]]
    set ::env(KIT_DIR)   [file dirname $kit_lef]
    set ::env(RESULTS)   $out
    set ::env(REPORTS)   $out
    set ::env(THREADS)   [thread_count]
    uplevel #0 [list source $::flow_dir/common.tcl]

    dict set ::corner_tags tt TT
    source $platform/liberty_suppressions.tcl
    foreach library [corner_libraries $corner] {
        read_liberty $library
    }
}
