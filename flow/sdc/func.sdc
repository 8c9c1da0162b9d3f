set core_period 7.518

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk_i]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test mode selects core_clk in place of the sample and host clocks at the
# clock muxes, so the functional modes hold it low and scan shift holds it high.
# It is also set on the pad's core side because the pad cell's Liberty has no function.
set_case_analysis 0 [get_ports test_mode_i]
set_case_analysis 0 [get_pins u_pad_test_mode_i/p2c]

# The board drives the input pads with edges of 1 ns, inside the range of the
# pad cell's tables.
set_input_transition 1.0 [all_inputs]

# loads and derates
set_load 10 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The core reset is asynchronous at the pad and enters through its own
# synchronizers, so it is bounded to one core period and has no hold check.
set_max_delay $core_period -from [get_ports core_rst_n_i]
set_false_path -hold -from [get_ports core_rst_n_i]

# The tester holds scan enable low in functional operation, and it has no port
# budget here. It is bounded rather than held by case analysis, so that scan
# paths stay timed and repaired in this mode.
set_max_delay $core_period -from [get_ports scan_en_i]
set_false_path -hold -from [get_ports scan_en_i]

# sample clock
create_clock -name smp_clk -period 187.5 [get_ports smp_clk_i]
set_clock_uncertainty -setup 0.225 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# host clock
create_clock -name host_clk -period 40.0 [get_ports host_clk_i]
set_clock_uncertainty -setup 0.225 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

# sample interface: I and smp_sync_i change 2 to 40 ns after a falling edge and
# are captured on the next rising edge; Q changes 2 to 40 ns after a rising edge
# and is captured on the next falling edge
set_input_delay -clock smp_clk -clock_fall -max 40.0 [get_ports {smp_sync_i smp_data_i[*]}]
set_input_delay -clock smp_clk -clock_fall -min 2.0 [get_ports {smp_sync_i smp_data_i[*]}]
set_input_delay -clock smp_clk -max 40.0 -add_delay [get_ports {smp_data_i[*]}]
set_input_delay -clock smp_clk -min 2.0 -add_delay [get_ports {smp_data_i[*]}]

# host link, system-synchronous to host_clk
set host_inputs [get_ports {host_rx_valid_i host_rx_data_i[*] host_rst_n_i}]
set host_outputs [get_ports {host_rx_ready_o host_tx_valid_o host_tx_sop_o host_tx_data_o[*] mbist_done_o mbist_pass_o}]
set_input_delay -clock host_clk -max 18.0 $host_inputs
set_input_delay -clock host_clk -min 2.0 $host_inputs

# Scan chain 0 begins at a sample-clock register, whose scan data input is the
# host_rx_data_i[0] pad. That path shifts only in test mode, where every register
# runs on core_clk and the shift constraints time it, so here it keeps a bound
# of one host period and has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports host_rx_data_i*] -to [get_clocks smp_clk]
set_false_path -hold -from [get_ports host_rx_data_i*] -to [get_clocks smp_clk]
set_output_delay -clock host_clk -max 28.0 $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs

# Samples are handed to the core as held data behind a synchronized toggle.
# The held word must settle within one core period, and it has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# Configuration packets cross to the core through a Gray-pointer FIFO. Data and
# pointers are bounded to one core period, and they have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# Decoded packets and the BIST flags cross to the host domain through a Gray-pointer
# FIFO and a held toggle. They are bounded to one core period, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
