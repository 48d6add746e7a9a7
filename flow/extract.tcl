# Parasitics of a routed database, in a session of its own: OpenRCX leaves
# its RC segments in the database, and a detailed route in the same session
# then stops on them (DRT-1010, non-orthogonal wires).
# EXTRACT_ODB, EXTRACT_RULES and EXTRACT_SPEF name the input, the rules and
# the output.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
