# ------------------------------------------------------------------------------
# capture.sdc   Stuck-at capture mode constraints of the partitioner
# ------------------------------------------------------------------------------

# Times in ps and capacitances in fF, as the ASAP7 Liberty
set_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester pulses every clock at the shift rate of 100 MHz with rising edges
# aligned.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]
create_clock -name clk_nb   -period 10000 [get_ports clk_nb]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Capture launches the functional paths between clk_core and clk_cfg, whose
# pins may differ by up to 20 ps either way. They carry that on top of the
# general uncertainty, as in the functional mode.
foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 48
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold  28
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Capture with the scan muxes on their functional inputs and the clock gates
# on their functional enables
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are bypassed, so that the tester drives the resets
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The slot macro has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Ports by clock
# ------------------------------------------------------------------------------

# Every port takes a quarter of the shift period at the tester, as in shift.
set core     [at_mean_arrival clk_core]
set cfg      [at_mean_arrival clk_cfg]
set neighbor [at_mean_arrival clk_nb]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain <= 20} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set core_inputs  [concat [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}] $core_scan_in]
set core_outputs [concat [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tdest[*] m_axis_tuser* m_axis_tlast m_axis_tvalid}] $core_scan_out]
set_input_delay  {*}$core -max 2500 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

set cfg_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready scan_in[21]}]
set cfg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                            s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[21]}]
set_input_delay  {*}$cfg -max 2500 $cfg_inputs
set_input_delay  {*}$cfg -min 0    $cfg_inputs
set_output_delay {*}$cfg -max 2500 $cfg_outputs
set_output_delay {*}$cfg -min 0    $cfg_outputs

set neighbor_inputs  [get_ports {nb_in_data[*] nb_in_valid scan_in[22] scan_in[23]}]
set neighbor_outputs [get_ports {nb_out_data[*] nb_out_valid scan_out[22] scan_out[23]}]
set_input_delay  {*}$neighbor -max 2500 $neighbor_inputs
set_input_delay  {*}$neighbor -min 0    $neighbor_inputs
set_output_delay {*}$neighbor -max 2500 $neighbor_outputs
set_output_delay {*}$neighbor -min 0    $neighbor_outputs

# ------------------------------------------------------------------------------
# Test control ports
# ------------------------------------------------------------------------------

# Both controls are held above and carry no transition in capture. They keep
# the tester budget on clk_core, whose south edge they share, so that the
# mode still bounds them where the case analysis is taken out.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -max 2500 $test_controls
set_input_delay  {*}$core -min 0    $test_controls

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The tester drives each reset on its own clock with the tester budget. The
# bypass takes the pin straight to the synchronous resets of its domain and to
# the first synchronizer flop. The kit's flops have no asynchronous clear, so
# these paths end at D pins and get setup and hold checks, with no recovery or
# removal check.
set_input_delay  {*}$core     -max 2500 [get_ports rst_core_n]
set_input_delay  {*}$core     -min 0    [get_ports rst_core_n]
set_input_delay  {*}$cfg      -max 2500 [get_ports rst_cfg_n]
set_input_delay  {*}$cfg      -min 0    [get_ports rst_cfg_n]
set_input_delay  {*}$neighbor -max 2500 [get_ports rst_nb_n]
set_input_delay  {*}$neighbor -min 0    [get_ports rst_nb_n]
