foreach net $::keepout_nets {
  $net setDoNotTouch 0
}
repair_antennas -iterations $::antenna_iterations
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
