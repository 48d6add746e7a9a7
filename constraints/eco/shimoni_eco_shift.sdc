# Production revision, mode shift: the base constraints with the revised hold
# uncertainty and transition limit

source constraints/shimoni_shift.sdc

# revised limits
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
