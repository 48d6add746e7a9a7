# Drivers, loads, limits, derates and tied-off SRAM ports, common to every mode

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.030 [get_ports m_axis_*]
set_load 0.020 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM Liberty exists only at the typical corner, so its delays carry
# twice the derate of the standard cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# SRAM port 1
# Port 1 of every SRAM is tied off (clk1 low, csb1 high), so its registers
# never see a clock.
set_case_analysis 0 [get_pins */u_sram/clk1]
