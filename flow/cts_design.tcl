source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] keepout.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Timing repair after the tree cloned clock gates onto the buffered test mode
# net, which repair_design leaves alone while case analysis holds it. The
# case analysis is lifted for one design repair, as at placement. Under the
# shift mode's constraints the same repair finds none of these nets.
unset_case_analysis [get_ports test_mode_i]
unset_case_analysis [get_pins u_pad_test_mode_i/p2c]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode_i]
set_case_analysis 0 [get_pins u_pad_test_mode_i/p2c]
estimate_parasitics -placement

# timing after the design repair
repair_timing_helper -setup -max_iterations 3000
repair_timing_helper -hold
report_worst_slack -max
report_worst_slack -min
report_tns

clear_keepout
detailed_placement
check_placement
orfs_write_db $::env(RESULTS_DIR)/4_2_cts_design.odb
