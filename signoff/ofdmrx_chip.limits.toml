kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

# The chip's ports are the kit's bond pads, and the pad cells' own pad pins
# span Metal2 to TopMetal2, so ports sit on TopMetal2. Signal wiring itself
# stays on Metal1 to Metal5, which the project's own routed-layer check holds.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func", "mbist"]
period_ns = 187.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["host_clk"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = ["smp_data_i*"]
modes = ["func", "mbist"]
input_ns = [2.0, 40.0]
both_edges = true
against = "pin"

[[timing.port]]
name = ["smp_sync_i"]
modes = ["func", "mbist"]
input_ns = [2.0, 40.0]
against = "pin"

[[timing.port]]
name = ["host_*", "mbist_*"]
modes = ["func", "mbist"]
input_ns = [2.0, 18.0]
output_ns = [0.0, 28.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["host_*", "mbist_*", "scan_en_i"]
modes = ["shift"]
input_ns = [2.0, 18.0]
output_ns = [0.0, 28.0]
load_ff = 10000
against = "pin"

[[goal]]
figure = "bench_symbol_cycles"
max = 15900

# outline fixed at RTL freeze: 2084 um core at 52 % utilization, 2844 um die
[[goal]]
figure = "die_area_um2"
max = 8088336
