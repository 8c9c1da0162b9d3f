include = ["signoff/ofdmrx_chip.limits.toml", "signoff/ofdmrx_chip.common.toml"]
name = "ofdmrx_chip"

# power-on BIST of the workload run, from the core reset release to mbist_done_o
[power]
mode = "func"
workload = "test=workload"
from_ns = "bist_start_ns"
to_ns = "bist_done_ns"
