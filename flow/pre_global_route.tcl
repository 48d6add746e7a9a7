# Global routing set-up for the flat block with six SRAMs
source $::env(PROJECT_DIR)/flow/new_cells.tcl
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
source $::env(PROJECT_DIR)/flow/sram_inputs.tcl
detailed_placement
global_connect

# Lower adjustments here rather than in the floorplan, where the placer would
# read them too and inflate the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
