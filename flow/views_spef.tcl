# Hand-off SPEF of one routed database at one corner

read_db $::env(VIEW_DB)

# The technology LEF has no cut resistance, so the kit's typical contact
# resistances (ohms a cut) are set before extraction, as sign-off does.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
