# Constraints for each ORFS stage after the clock tree, in place of the
# stage's write_sdc copy, which drops the -to list of some exceptions
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/shimoni_func.sdc
