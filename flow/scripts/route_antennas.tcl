check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
