# scan_en is free again for the rest of the flow
unset_case_analysis [get_ports scan_en]
