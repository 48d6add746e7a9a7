# Cells added since the last stage (buffers, ties, clock tree): supply pins
# on the grid's nets, and room beside each tie cell.
global_connect

# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so every
# legalisation keeps one site free on either side of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
