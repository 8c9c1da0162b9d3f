include = ["signoff/ofdmrx_chip.limits.toml", "signoff/ofdmrx_chip.common.toml"]

# The sustained decoding run after the power-on BIST is the grid's design load.
# Feed points lie on the supply pad straps, as make -C flow power_sources prints them.
[power]
mode = "func"
workload = "test=workload"
from_ns = "bist_done_ns"
sources.VDD = [
  ["TopMetal2", 1304.33, 2555.00],
  ["TopMetal2", 1336.24, 2555.00],
  ["TopMetal2", 1355.41, 2555.00],
  ["TopMetal2", 2137.33, 289.00],
  ["TopMetal2", 2178.83, 289.00],
  ["TopMetal2", 2555.00, 1340.03],
  ["TopMetal2", 2555.00, 1363.53],
  ["TopMetal2", 289.00, 1226.57],
  ["TopMetal2", 289.00, 1245.71],
  ["TopMetal2", 289.00, 1277.64],
  ["TopMetal2", 924.66, 289.00],
  ["TopMetal2", 944.00, 289.00],
  ["TopMetal2", 975.83, 289.00]
]
sources.VSS = [
  ["TopMetal1", 1065.16, 309.00],
  ["TopMetal1", 1095.16, 309.00],
  ["TopMetal1", 1485.16, 2535.00],
  ["TopMetal1", 1515.16, 2535.00],
  ["TopMetal1", 2265.16, 309.00],
  ["TopMetal1", 2295.16, 309.00],
  ["TopMetal1", 2535.00, 1486.78],
  ["TopMetal1", 2535.00, 1516.78],
  ["TopMetal1", 309.00, 1336.78],
  ["TopMetal1", 309.00, 1366.78]
]
