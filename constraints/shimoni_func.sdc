# Mode func: clk at 81.92 MHz and apb_clk at 50 MHz, asynchronous to each other

# clocks
set clk_period 12.207
set apb_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.04 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.04 [get_clocks apb_clk]

source constraints/shimoni_common.sdc

# test controls
# Scan and the reset bypass are off in functional use. The flow leaves both
# pins free so that it also repairs the shift paths.
if {![info exists ::env(SHIMONI_FLOW_SDC)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

# stream input from the FFT block
set_input_delay -max 4.9 {*}$core_clock [get_ports s_axis_*]
set_input_delay -min 0.0 {*}$core_clock [get_ports s_axis_*]

# strain stream to the DMA
set_output_delay -max 6.1 {*}$core_clock [get_ports m_axis_*]
set_output_delay -min 0.0 {*}$core_clock [get_ports m_axis_*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -max 9.0 {*}$apb_clock $apb_inputs
set_input_delay -min 0.0 {*}$apb_clock $apb_inputs
set_output_delay -max 9.0 {*}$apb_clock $apb_outputs
set_output_delay -min 0.0 {*}$apb_clock $apb_outputs

# resets, test and scan ports, a quarter period
set core_inputs [get_ports {rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_test_inputs [get_ports {apb_rst_n scan_in[8]}]
set_input_delay -max [expr {0.25 * $clk_period}] {*}$core_clock $core_inputs
set_input_delay -min 0.0 {*}$core_clock $core_inputs
set_output_delay -max [expr {0.25 * $clk_period}] {*}$core_clock $core_outputs
set_output_delay -min 0.0 {*}$core_clock $core_outputs
set_input_delay -max [expr {0.25 * $apb_period}] {*}$apb_clock $apb_test_inputs
set_input_delay -min 0.0 {*}$apb_clock $apb_test_inputs
set_output_delay -max [expr {0.25 * $apb_period}] {*}$apb_clock [get_ports {scan_out[8]}]
set_output_delay -min 0.0 {*}$apb_clock [get_ports {scan_out[8]}]

# In the flow alone, scan_en and test_mode also reach the apb_clk flops. They
# are timed there against apb_clk, and not from clk, whose edges never align
# with apb_clk's and would give the repair a 10 ns miss that no mode has.
if {[info exists ::env(SHIMONI_FLOW_SDC)]} {
  set test_controls [get_ports {test_mode scan_en}]
  set_input_delay -max [expr {0.25 * $apb_period}] {*}$apb_clock -add_delay $test_controls
  set_input_delay -min 0.0 {*}$apb_clock -add_delay $test_controls
  set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks apb_clk]
  set_false_path -from [get_clocks apb_clk] -through $test_controls -to [get_clocks clk]
}

source constraints/shimoni_crossings.sdc
