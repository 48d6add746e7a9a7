# Power grid: met1 rails, met4 and met5 straps, met5 over the SRAMs.
#
# Sizes come from flow/floorplan.py (PDN_MET4_STRAP, PDN_MET5_STRAP), whose
# report gives the drop. The met4 pitch is also what the channel widths allow
# for: every row segment in a channel meets a strap of each net.

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $::env(PDN_MET4_STRAP) met4_width met4_pitch
lassign $::env(PDN_MET5_STRAP) met5_width met5_pitch

# core grid, fed from the chip grid over the met5 straps
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch \
  -spacing [expr {$met4_pitch / 2 - $met4_width}] -offset [expr {$met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
  -spacing [expr {$met5_pitch / 2 - $met5_width}] -offset [expr {$met5_pitch / 4}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the core met5 straps cross each macro and join its met4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
