# ------------------------------------------------------------------------------
# sdc_clocks.tcl   One SDC read alone on the netlist view
# ------------------------------------------------------------------------------

# Run as: SDC=FILE NETLIST=FILE PLATFORM=DIR KIT_LEF=FILE CORNER=ss REPORT=FILE
#         openroad -no_splash -exit scripts/views/sdc_clocks.tcl
# scripts/views/check_sdc.py runs it on the written SDC and on its source.

source [file dirname [file normalize [info script]]]/libraries.tcl

set sdc    $::env(SDC)
set report $::env(REPORT)

read_cell_views $::env(PLATFORM) $::env(KIT_LEF) $::env(CORNER) [file dirname $report]
read_verilog $::env(NETLIST)
link_design $design_name

utl::teeStringBegin
set failed [catch {read_sdc $sdc} reason]
set messages [utl::teeStringEnd]

# Tab-separated fields, one finding a line
set channel [open $report w]
puts $channel [join [list read [expr {$failed ? "error" : "done"}] [string map {\n " " \t " "} $reason]] \t]
foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
        puts $channel [join [list message [string map {\t " "} $line]] \t]
    }
}
foreach clock [all_clocks] {
    set waveform [lmap edge [$clock waveform] {format %.4f [sta::time_sta_ui $edge]}]
    set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
    puts $channel [join [list clock [get_full_name $clock] [format %.4f [get_property $clock period]] \
        [join $waveform] [join $sources] [get_property $clock is_generated] \
        [get_property $clock is_propagated]] \t]
}
close $channel
puts "sdc_clocks: [llength [all_clocks]] clocks from [file tail $sdc]"
