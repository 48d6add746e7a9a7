# Constraints for each ORFS stage before the clock tree, in place of the
# stage's write_sdc copy. That copy drops the -to list of some set_max_delay
# exceptions, so a crossing bound covered every path from a clock.
source $::env(PROJECT_DIR)/constraints/shimoni_func.sdc
