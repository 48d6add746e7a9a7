# ORFS settings from the clock tree to the GDS, included by flow/config.mk

# clock tree and repair
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
# Leaf clusters of up to 20 flops within 80 um, and a buffer of its own for
# each SRAM clock pin. The tree builder's dummy loads are left out, and long
# branches are buffered every 500 um. On the same placement this took the
# insertion delay at ss from 3.37-3.97 ns to 3.11-3.78 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 80 \
  -macro_clustering_size 1 -macro_clustering_max_diameter 20 \
  -dont_use_dummy_load -distance_between_buffers 500 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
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
