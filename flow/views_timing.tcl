# Hand-off Liberty model, or the constraints as read, of one routed database
# at one corner. Each model has a session of its own: with several corners
# loaded, the fast model took the slow corner's clock-to-output.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The routed database keeps its synthesis modules, under which the SPEF's
# names of the SRAM pin buffers are not found. The hand-off netlist is linked
# on the database's technology and cells instead, as the chip will read it.
read_db $::env(VIEW_DB)
set top [[ord::get_db_block] getName]
odb::dbChip_destroy [[ord::get_db] getChip]
read_verilog $::env(VIEW_NETLIST)
link_design $top
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name ${top}_$::env(VIEW_CORNER) -cell_name $top $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}
