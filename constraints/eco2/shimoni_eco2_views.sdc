# Release 2.0 revision, mode func as the hand-off timing models read it,
# without input drivers

# write_timing_model adds a port's driving cell into every arc of the model,
# and the chip then counts its own driver on top. set_driving_cell is made a
# no-op while the functional constraints are read, and restored after.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/eco2/shimoni_eco2_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
