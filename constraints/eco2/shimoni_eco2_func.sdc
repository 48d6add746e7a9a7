# Release 2.0 revision, mode func: the production constraints and the fade
# count crossing

source constraints/eco/shimoni_eco_func.sdc
source constraints/eco2/shimoni_eco2_crossings.sdc
