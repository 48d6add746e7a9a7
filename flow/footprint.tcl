# Pin sides from flow/floorplan.py
source $::env(FLOORPLAN_DIR)/pins.tcl

# The floorplan's timing repair runs before any buffering, when scan_en still
# drives every scan flop directly and its SCE pins would be the only paths it
# sees. scan_en is held low until the floorplan is written.
set_case_analysis 0 [get_ports scan_en]
