# ------------------------------------------------------------------------------
# func.sdc   Functional mode constraints of the partitioner
# ------------------------------------------------------------------------------

# Times in ps and capacitances in fF, as the ASAP7 Liberty
set_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 943  [get_ports clk_core]
create_clock -name clk_cfg  -period 1886 [get_ports clk_cfg]
create_clock -name clk_nb   -period 1000 [get_ports clk_nb]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# clk_cfg reaches its pin through the chip's divider and may differ from
# clk_core by up to 20 ps at the pins, either way. The crossings between the
# two carry that on top of the general uncertainty, in both directions.
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 48
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold  28
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Placement and repair run with TEST_CONTROLS_FREE=1, which leaves scan_en
# and test_mode free so that the shift paths get hold repair. They are then
# bounded like static inputs.
set test_controls_free [expr {[info exists ::env(TEST_CONTROLS_FREE)] && $::env(TEST_CONTROLS_FREE)}]
if {$test_controls_free} {
    # Static in functional use and switched well ahead of a shift, so two core periods are enough
    set_max_delay -ignore_clock_latency 1886 -from [get_ports {scan_en test_mode}]
    # No hold requirement on a static control
    set_false_path -hold -from [get_ports {scan_en test_mode}]
} else {
    # Scan shift and the reset bypass are off in functional use
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------------------

# Timing models are written without the driver, which the model would
# otherwise count into every arc (HANDOFF_VIEW=1).
if {!([info exists ::env(HANDOFF_VIEW)] && $::env(HANDOFF_VIEW))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The slot macro has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Ingress, clk_core, north
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$core -max 380 $ingress_inputs
set_input_delay  {*}$core -min 0   $ingress_inputs
set_output_delay {*}$core -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0   [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# Egress, clk_core, south
# ------------------------------------------------------------------------------

set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tdest[*] m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 425 $egress_outputs
set_output_delay {*}$core -min 0   $egress_outputs
set_input_delay  {*}$core -max 425 [get_ports m_axis_tready]
set_input_delay  {*}$core -min 0   [get_ports m_axis_tready]

# ------------------------------------------------------------------------------
# Registers, clk_cfg, south
# ------------------------------------------------------------------------------

set cfg [at_mean_arrival clk_cfg]

set register_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                                 s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                                 s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay  {*}$cfg -max 945 $register_inputs
set_input_delay  {*}$cfg -min 0   $register_inputs
set_output_delay {*}$cfg -max 945 $register_outputs
set_output_delay {*}$cfg -min 0   $register_outputs

# ------------------------------------------------------------------------------
# Pass-through, clk_nb, west to east
# ------------------------------------------------------------------------------

set neighbor [at_mean_arrival clk_nb]

set_input_delay  {*}$neighbor -max 500 [get_ports {nb_in_data[*] nb_in_valid}]
set_input_delay  {*}$neighbor -min 0   [get_ports {nb_in_data[*] nb_in_valid}]
set_output_delay {*}$neighbor -max 500 [get_ports {nb_out_data[*] nb_out_valid}]
set_output_delay {*}$neighbor -min 0   [get_ports {nb_out_data[*] nb_out_valid}]

# ------------------------------------------------------------------------------
# Scan ports, by chain domain
# ------------------------------------------------------------------------------

# Chains 0 to 20 are on clk_core, 21 on clk_cfg, 22 and 23 on clk_nb. The
# ports carry no function in this mode and take a quarter of the period.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain <= 20} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 236 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 236 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

set_input_delay  {*}$cfg -max 472 [get_ports {scan_in[21]}]
set_input_delay  {*}$cfg -min 0   [get_ports {scan_in[21]}]
set_output_delay {*}$cfg -max 472 [get_ports {scan_out[21]}]
set_output_delay {*}$cfg -min 0   [get_ports {scan_out[21]}]

set_input_delay  {*}$neighbor -max 250 [get_ports {scan_in[22] scan_in[23]}]
set_input_delay  {*}$neighbor -min 0   [get_ports {scan_in[22] scan_in[23]}]
set_output_delay {*}$neighbor -max 250 [get_ports {scan_out[22] scan_out[23]}]
set_output_delay {*}$neighbor -min 0   [get_ports {scan_out[22] scan_out[23]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The pin is asynchronous and feeds only the clk_core synchronizer, so it is bounded by one period
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_core_n]
if {$test_controls_free} {
    # The flow repairs hold from the pin, as the capture mode times it from
    # the mean arrival through the synchronizer bypass
    set_input_delay {*}$core -min 0 [get_ports rst_core_n]
} else {
    # No hold check on the asynchronous pin in functional use
    set_false_path -hold -from [get_ports rst_core_n]
}

# The pin is asynchronous and feeds only the clk_cfg synchronizer, so it is bounded by one period
set_max_delay -ignore_clock_latency 1886 -from [get_ports rst_cfg_n]
if {$test_controls_free} {
    # The flow repairs hold from the pin, as the capture mode times it from
    # the mean arrival through the synchronizer bypass
    set_input_delay {*}$cfg -min 0 [get_ports rst_cfg_n]
} else {
    # No hold check on the asynchronous pin in functional use
    set_false_path -hold -from [get_ports rst_cfg_n]
}

# The pin is asynchronous and feeds only the clk_nb synchronizer, so it is bounded by one period
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_nb_n]
if {$test_controls_free} {
    # The flow repairs hold from the pin, as the capture mode times it from
    # the mean arrival through the synchronizer bypass
    set_input_delay {*}$neighbor -min 0 [get_ports rst_nb_n]
} else {
    # No hold check on the asynchronous pin in functional use
    set_false_path -hold -from [get_ports rst_nb_n]
}
