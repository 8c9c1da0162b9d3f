foreach net $::keepout_nets {
  $net setDoNotTouch 0
}
# Run 18 left five nets over the antenna ratio after this repair and the
# router's own rounds, the worst at 477 against 200, so the repair here works
# to 20 % under each limit, for the routed wire that differs from the global
# route.
repair_antennas -iterations $::antenna_iterations -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
