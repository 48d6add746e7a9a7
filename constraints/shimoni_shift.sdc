# Mode shift: scan shift with both clocks at 25 MHz

# clocks
set clk_period 40.0
set apb_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.04 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.04 [get_clocks apb_clk]

source constraints/shimoni_common.sdc

# test controls
# Shift: the gates pass every edge and the reset pins drive the flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port budgets, a quarter period on every port
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

set core_inputs [get_ports {rst_n s_axis_* test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]

set_input_delay -max [expr {0.25 * $clk_period}] {*}$core_clock $core_inputs
set_input_delay -min 0.0 {*}$core_clock $core_inputs
set_output_delay -max [expr {0.25 * $clk_period}] {*}$core_clock $core_outputs
set_output_delay -min 0.0 {*}$core_clock $core_outputs
set_input_delay -max [expr {0.25 * $apb_period}] {*}$apb_clock $apb_inputs
set_input_delay -min 0.0 {*}$apb_clock $apb_inputs
set_output_delay -max [expr {0.25 * $apb_period}] {*}$apb_clock $apb_outputs
set_output_delay -min 0.0 {*}$apb_clock $apb_outputs

source constraints/shimoni_crossings.sdc
