# Crossings between clk and apb_clk, common to every mode. Each crossing is
# bounded by one core period so that it settles within a cycle of either
# clock. Hold is not checked across asynchronous clocks.

set crossing_bound 12.2

# configuration request, APB to core
# A level into a two-flop synchroniser.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] \
  -to [get_pins u_core_control/u_config_request_sync/*/D]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_pins u_core_control/u_config_request_sync/*/D]

# configuration words, APB to core
# THRESHOLD and SCALE stay frozen from the rise of the request until the
# acknowledge is seen low, and the shadow loads them only on the synchronised
# request, at least two core edges after they settle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] \
  -to [get_pins {u_core_control/shadow_threshold*/D u_core_control/shadow_scale*/D}]
# Held words, no hold relation.
set_false_path -hold -from [get_clocks apb_clk] \
  -to [get_pins {u_core_control/shadow_threshold*/D u_core_control/shadow_scale*/D}]

# capture request, APB to core
# A level into a two-flop synchroniser.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] \
  -to [get_pins u_core_control/u_capture_request_sync/*/D]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks apb_clk] -to [get_pins u_core_control/u_capture_request_sync/*/D]

# acknowledges, reload request and baseline valid, core to APB
# Levels into two-flop synchronisers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] \
  -to [get_pins {u_apb_registers/u_config_acknowledge_sync/*/D u_apb_registers/u_reload_request_sync/*/D u_apb_registers/u_capture_acknowledge_sync/*/D u_apb_registers/u_baseline_valid_sync/*/D}]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins {u_apb_registers/u_config_acknowledge_sync/*/D u_apb_registers/u_reload_request_sync/*/D u_apb_registers/u_capture_acknowledge_sync/*/D u_apb_registers/u_baseline_valid_sync/*/D}]

# error events, core to APB
# Toggles into three-flop synchronisers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] \
  -to [get_pins {u_apb_registers/u_gap_toggle_sync/*/D u_apb_registers/u_length_toggle_sync/*/D}]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins {u_apb_registers/u_gap_toggle_sync/*/D u_apb_registers/u_length_toggle_sync/*/D}]

# sweep count, core to APB
# Gray code, so one bit changes per sweep. The common bound keeps the skew
# between bits below one APB period. A core reset clears many bits at once, and
# the APB side masks the count while the core-reset level reads in reset, one
# synchroniser flop ahead of the count.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] \
  -to [get_pins u_apb_registers/u_sweep_count_sync/*/D]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_pins u_apb_registers/u_sweep_count_sync/*/D]

# core reset indicator, core to APB
# A level from the core reset synchroniser's output flop, taken ahead of the
# test-mode bypass, into a two-flop synchroniser.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] \
  -to [get_pins u_apb_registers/u_core_reset_sync/*/D]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_pins u_apb_registers/u_core_reset_sync/*/D]
