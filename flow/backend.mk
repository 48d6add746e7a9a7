# ORFS settings from the clock tree to the GDS, included by flow/config.mk

# clock tree and repair
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
# PRE_CTS_TCL builds both trees. The stage's clock_tree_synthesis is pointed
# at the net inside the clk entry pair, which has one load, so it adds nothing.
export CTS_ARGS = -clk_nets clk_entry_inverted -dont_use_dummy_load \
  -buf_list {sky130_fd_sc_hd__clkbuf_16}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Sign-off's extracted slack came out 0.13 ns below the flow's estimate on the
# bank select into the multipliers (R1), so the repair aims 0.2 ns higher.
export SETUP_SLACK_MARGIN = 0.2

# global route; the layer adjustments are in PRE_GLOBAL_ROUTE_TCL
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl

# detailed route and GDS
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Routed touch-up in the final stage: drivers of nets near their slew limit
# in the extracted routing are sized up (flow/post_route_repair.tcl)
export POST_DENSITY_FILL_TCL = $(PROJECT_DIR)/flow/post_route_repair.tcl
