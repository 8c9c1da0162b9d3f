design = "design.json"
patience = 4

# another flow folder: signoff run ... -D results=FOLDER
[vars]
results = "build/flow/results/ihp-sg13g2/ofdmrx_chip/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# pad cells time with their own Liberty
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en_i = 0, test_mode_i = 0 }
stage = "layout"
reason = "The flip-flops become scan flip-flops at the floorplan, with every SCE on scan_en_i, and the chains are stitched after global placement from the host receive pads to the scan-out muxes, whose test input loses its tie cell then. Functional operation holds both test pins low."

# sample handover
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_rx.hold_toggle"]
stages = 2
reason = "The sample toggle flips once for every held sample and passes a two-flop synchronizer into core_clk."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_rx.hold_chan", "u_core.u_smp_rx.hold_i", "u_core.u_smp_rx.hold_q"]
to = ["u_core.u_smp_rx.smp_chan", "u_core.u_smp_rx.smp_i", "u_core.u_smp_rx.smp_q"]
reason = "The held sample is stable for a whole sample period and is taken through a clock gate that the synchronized toggle opens."

# configuration and outgoing packet FIFOs
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_host_rx.u_fifo.wr_gray", "u_core.u_host_rx.u_fifo.rd_gray", "u_core.u_host_rx.u_fifo.*_bin[2]",
  "u_core.u_host_tx.u_fifo.wr_gray", "u_core.u_host_tx.u_fifo.rd_gray", "u_core.u_host_tx.u_fifo.*_bin[5]"
]
stages = 3
reason = "Gray-coded FIFO pointers, each bit through a three-flop synchronizer. Synthesis merges the top Gray bit with the top bit of the binary count."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_*.u_fifo.wr_up", "u_core.u_host_*.u_fifo.rd_up", "u_core.u_host_*.u_fifo.wr_ack", "u_core.u_host_*.u_fifo.rd_ack"]
stages = 2
reason = "Each side's reset state and its answer to the other side, through two-flop synchronizers, one stage fewer than the pointers so that a side blocks before a cleared pointer reaches it."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_rx.u_fifo.g_entry[*].value"]
reason = "Configuration packet words are written before the write pointer moves and are read only while the synchronized write pointer shows them written."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_tx.u_fifo.g_entry[*].value"]
to = ["u_core.u_host_tx.host_tx_data", "u_core.u_host_tx.host_tx_sop"]
reason = "Outgoing bytes are written before the write pointer moves and are sent only while the synchronized write pointer shows them written."

[[crossing]]
scheme = "other"
from = ["u_core.u_core_rst_sync.stage[1]", "u_core.u_host_rst_sync.stage[1]"]
to = ["u_core.u_host_rx.u_fifo.g_entry[*].value", "u_core.u_host_tx.u_fifo.g_entry[*].value"]
modes = ["func", "mbist"]
reason = "FIFO entries take the read side's reset on purpose, so that a write-side reset cannot change a word that the read side may still read. A word that a write catches during the read side's reset release is never read, because the read side stays closed until both sides have cleared their pointers."

# BIST flags
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_tx.flag_req", "u_core.u_host_tx.flag_seen"]
stages = 2
reason = "The BIST flag request toggle and its acknowledge, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_tx.flag_hold"]
to = ["u_core.u_host_tx.mbist_done", "u_core.u_host_tx.mbist_pass"]
reason = "BIST done and pass are held in the core domain until the acknowledge returns, and are taken when the synchronized request toggles."

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n_i"]
to = ["u_core.u_core_rst_sync.stage", "u_core.u_smp_rst_sync.stage"]
modes = ["func", "mbist"]
reason = "The core reset pad asserts asynchronously and is released through its own synchronizers on core_clk and on smp_clk."

[[crossing]]
scheme = "reset"
from = ["host_rst_n_i"]
to = ["u_core.u_host_rst_sync.stage"]
modes = ["func", "mbist"]
reason = "The host reset pad asserts asynchronously and is released through its own synchronizer on host_clk."

# test modes
[[crossing]]
scheme = "other"
from = ["core_rst_n_i", "host_rst_n_i"]
modes = ["shift"]
reason = "In test mode rst_sync passes the reset pads straight to the registers, so that shifting never resets a domain. The tester holds both resets high through shift and capture."

[[crossing]]
scheme = "other"
from = ["smp_data_i", "smp_sync_i"]
modes = ["shift"]
reason = "In test mode the sample capture registers run on core_clk, and the tester holds the sample pins through shift and capture."

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_host_rx_ready_o/pad", "u_pad_host_tx_*/pad", "u_pad_mbist_*/pad"]
reason = "The host link drives 10 pF on the board. The 16 mA output cell's Liberty limits its pad pin to 2.1 pF at the slow corner and 6.5 pF at the fast one, while its delay tables reach 15 pF."


# The kit's extra rules are left out, as a release run of a design of over
# 10,000 cells leaves them out.
[decks]
extra_rules = false
