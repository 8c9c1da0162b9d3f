source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# flat names keep the instance path, so macros read u_core/u_smp_mem0/u_macro
scratchpad -set flatten.separator /

# FSM extraction stops this Yosys with signal 11 on the core, so the state
# machines keep the encoding that the RTL gives them. Multipliers are Booth
# encoded with an adder tree, which takes fewer cells and levels than the
# default array of adders. Adders are mapped as Kogge-Stone prefix trees,
# because the default carry chains left the multiplier sums 5 ns deep.
synth -flatten -nofsm -booth -run :fine {*}[env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -run fine: -extra-map +/choices/kogge-stone.v

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

yosys cd $::env(DESIGN_NAME)

# pad cells take the name of their wrapper instance
foreach pad [tee -q -s result.string select -list t:sg13g2_IOPad*] {
  set cell [string range $pad [expr {[string first / $pad] + 1}] end]
  yosys rename $cell [file dirname $cell]
}

# Enabled registers share a gate per enable. Its test input is tied low here and
# rewired to test_mode below, so every inferred gate opens in test mode like the
# clk_gate wrapper does. Registers that already sit behind an RTL clock gate keep
# their enable as a mux, because a second gate below the first put them up to
# 1.9 ns late on the clock tree.
select -set rtl_gated t:sg13g2_slgcp_1 %co1:+\[GCLK\] %co1:+\[C\] t:\$_*DFF* %i
tee -o $::env(REPORTS_DIR)/synth_rtl_gated.txt select -count @rtl_gated
dffunmap -ce-only @rtl_gated
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1 n:*clockgate* %i] {
  yosys connect -port [string range $gate [expr {[string first / $gate] + 1}] end] SCE test_mode
}
yosys cd ..

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# ABC maps with the typical Liberty, where the period comes to about 5.2 ns,
# and 1.5 ns of that was meant for the registers, wires and buffers of the
# slow corner. The target lies below the deepest path that ABC can reach, and
# then it has no effect of its own: a target of 3200 gave the same netlist as
# 3700, cell for cell, and on a small test design every target from 500 to
# 3700 ps gave one netlist (run record *Run 20: FFT multiplier trials at
# placement*). Paths away from the deepest one still come out deeper than they
# need to be, so the deepest logic is cut in the RTL.
set abc_delay 3700
lset abc_args 1 "+strash;dch;map,-B,0.9,-D,$abc_delay;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:sg13g2_slgcp_1
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
