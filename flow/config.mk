# ORFS design configuration for shimoni, read by the project Makefile

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(PROJECT_DIR)/build/views
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

export DESIGN_NAME = shimoni
export DESIGN_NICKNAME = shimoni
export PLATFORM = sky130hd

# design
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(or $(PYTHON_EXE),python3) -c \
  'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE = $(PROJECT_DIR)/constraints/shimoni_func.sdc
export SHIMONI_SDC = $(SDC_FILE)

# The flow times func with test_mode and scan_en free, so that repair sees the
# scan paths too; sign-off holds them in each mode.
export SHIMONI_FLOW_SDC = 1

# SRAM views, run-time copies
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
# ABC's area script maps for delay; the kit's full adders are slow at ss
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12207
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/post_synth.tcl

# floorplan, written by flow/floorplan.py
-include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_DIR
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/footprint.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# placement; the global-route layer adjustments stay out of here, since the
# placer would inflate the cells by them
export PLACE_DENSITY = 0.55
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
# Placement estimates leave room for the routed wires: repair_design keeps
# slews and loads 20 % inside their limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The CORDICs are guided to the middle of the band during global placement,
# and the scan chains are stitched once the flops have their places.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/placement_guide.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/new_cells.tcl

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl

# Clock tree, routing and GDS are set in their own file, so that a change
# there leaves the placement's stamps alone.
include $(PROJECT_DIR)/flow/backend.mk
