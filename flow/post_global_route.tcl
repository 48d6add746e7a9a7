# Antennas, with a 30 % margin on every ratio. The SRAM inputs carry the
# gate area of the run-time LEF copy, so nets into them are repaired too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
