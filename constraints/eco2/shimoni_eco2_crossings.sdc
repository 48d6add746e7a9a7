# Fade count crossing from clk to apb_clk, common to both modes. It takes the
# bound of the crossings that the production constraints already list.

# publish toggle, core to APB
# A toggle into a three-flop synchroniser, like the error toggles.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] \
  -to [get_pins u_apb_registers/u_fade_toggle_sync/*/D]
# Asynchronous clocks, no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_pins u_apb_registers/u_fade_toggle_sync/*/D]

# held count and sweep number, core to APB
# The holding register loads only at a publish and then stays for at least
# 1,024 core cycles. FADE_COUNT copies it one APB edge after the synchronised
# toggle changes, so at least three APB edges after it settles.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] \
  -to [get_pins {u_apb_registers/fade_count*/D u_apb_registers/fade_sweep*/D}]
# Held words, no hold relation.
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins {u_apb_registers/fade_count*/D u_apb_registers/fade_sweep*/D}]
