name,figure,value
ofdmrx_chip,bench_bist_done_ns,236420
ofdmrx_chip,bench_bist_start_ns,1200
ofdmrx_chip,bench_symbol_cycles,15686
ofdmrx_chip,cell_area_um2,1.86109e+06
ofdmrx_chip,core_area_um2,4.33785e+06
ofdmrx_chip,die_area_um2,8.08834e+06
ofdmrx_chip,excepted_endpoints,76132
ofdmrx_chip,exceptions,20
ofdmrx_chip,hold_slack_ns,0.051114
ofdmrx_chip,max_delays_ns,47.518
ofdmrx_chip,period_ns,7.518
ofdmrx_chip,power_mw,42.8282
ofdmrx_chip,setup_slack_ns,-0.135956
ofdmrx_chip,synth_cells,160700
ofdmrx_chip,timed_endpoints,154655
ofdmrx_chip,wire_length_um,6.60598e+06
