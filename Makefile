PYTHON ?= python3
SIGNOFF_CONFIG = signoff/ofdmrx_chip.toml
RESULTS = build/flow/results/ihp-sg13g2/ofdmrx_chip/base
RUNS = workload opt2_low opt1_mix core_reset host_reset bist_packet regs low_snr decoder_edges release_window strong_frames steady_impulses
SIM_JOBS ?= 6

.PHONY: picture ci ci-sim ci-flow model-test vectors vectors-check unit function bench mutants acs \
  reset4 current-density keepout antenna antenna-final bist-power bist-power-run routed-layers-final synth floorplan place check-floorplan check-floorplan-bad early \
  signoff gds $(FINAL_CHECKS) handoff handoff-test handoff-docs

# the simulation side and the flow side run side by side
ci:
	$(MAKE) -j2 ci-sim ci-flow

ci-sim: model-test vectors-check unit function acs reset4 current-density keepout antenna bist-power handoff-test

ci-flow: check-floorplan check-floorplan-bad early

# reference model and bench vectors
model-test:
	$(PYTHON) -m pytest -q tests/model

vectors:
	$(PYTHON) model/gen_vectors.py

# one generator per run, side by side, since each searches its own seeds
vectors-check:
	rm -rf build/vectors-check
	printf '%s\n' $(RUNS) | xargs -P $(SIM_JOBS) -I RUN $(PYTHON) model/gen_vectors.py --out build/vectors-check RUN
	for run in $(RUNS); do diff -r tests/cases/$$run build/vectors-check/$$run || exit 1; done

# unit benches and the project's own tests
unit:
	$(MAKE) -C tests/unit

acs:
	$(MAKE) -C tests/acs

reset4:
	$(MAKE) -C tests/reset4 rtl negative

current-density:
	$(MAKE) -C tests/current_density test negative

keepout:
	$(MAKE) -C tests/keepout test negative

antenna:
	$(MAKE) -C tests/antenna test negative

bist-power:
	$(MAKE) -C tests/bist_power test negative

handoff-test:
	$(MAKE) -C tests/handoff

# sign-off groups that need only the sources, coverage included since the RTL freeze
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIM_JOBS) --out build/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIM_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only coverage,mutants -j $(SIM_JOBS) --out build/signoff/mutants

# flow through global placement
synth floorplan place:
	$(MAKE) -C flow $@

check-floorplan:
	$(MAKE) -C flow check_floorplan

check-floorplan-bad: check-floorplan
	$(MAKE) -C flow check_floorplan_bad

early: check-floorplan
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j 4 --out build/signoff/early

# The level from the committed sources to the stream, then every sign-off group
# and the project's own checks on the final database, netlist and stream. A
# failing check does not stop the others, and the target fails at the end. The
# antenna check on the stream runs beside the sign-off run, since it takes over
# half an hour on four threads.
FINAL = $(RESULTS)/6_final
SCAN_CHAINS = build/flow/reports/ihp-sg13g2/ofdmrx_chip/base/scan_chains.txt
SIGNOFF_JOBS ?= 8
FINAL_CHECKS = scan-flush bist-final reset4-final floorplan-final routed-layers-final keepout-final current-density-final bist-power-final

gds:
	$(MAKE) -C flow gds

signoff: gds
	@status=0; mkdir -p build/antenna; \
	$(MAKE) --no-print-directory antenna-final > build/antenna/final.out 2>&1 & antenna=$$!; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) || status=1; \
	for check in $(FINAL_CHECKS) handoff; do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $$check failed"; status=1; }; \
	done; \
	wait $$antenna || { echo "make signoff: antenna-final failed"; status=1; }; \
	cat build/antenna/final.out; \
	exit $$status

scan-flush:
	$(MAKE) -C tests/scan_flush all NETLIST=$(FINAL).v CHAINS=$(SCAN_CHAINS)

bist-final:
	$(MAKE) -C tests/bist_netlist all NETLIST=$(FINAL).v

reset4-final:
	$(MAKE) -C tests/reset4 netlist negative NETLIST=$(FINAL).v

# the outline's utilization is held on the placed design, where the core is sized
floorplan-final: check-floorplan-bad

# signal and clock wiring stays on Metal1 to Metal5, and only bond pads sit above it
LAYERS_BAD = build/routed_layers_bad
routed-layers-final:
	ROUTED_ODB=$(FINAL).odb openroad -exit -no_init -threads 4 scripts/check_routed_layers.tcl
	mkdir -p $(LAYERS_BAD)
	ROUTED_ODB=$(FINAL).odb DAMAGED_ODB=$(LAYERS_BAD)/damaged.odb openroad -exit -no_init -threads 4 tests/cases/routed_layers_bad.tcl
	if ROUTED_ODB=$(LAYERS_BAD)/damaged.odb openroad -exit -no_init -threads 4 scripts/check_routed_layers.tcl > $(LAYERS_BAD)/check.log; then \
	  echo "check_routed_layers passed a damaged database"; exit 1; fi
	grep -q "is routed on TopMetal1" $(LAYERS_BAD)/check.log
	grep -q "core_clk_i has a special wire on TopMetal2" $(LAYERS_BAD)/check.log
	grep -q "host_tx_data_o.4. has a pin on TopMetal2 .* not the bond pad of a pad cell" $(LAYERS_BAD)/check.log
	echo "check_routed_layers refused the damaged database"

keepout-final:
	$(MAKE) -C tests/keepout final negative GDS=$(FINAL).gds

# gate antenna ratios on the stream, the macros' own metal and gates included,
# with a diode or driver counted only from the metal that joins it
antenna-final:
	$(MAKE) -C tests/antenna final GDS=$(FINAL).gds

current-density-final:
	$(MAKE) -C tests/current_density check negative RUN=build/signoff/ofdmrx_chip

# the power-on BIST window of the same workload run, in a power analysis of its own
bist-power-run:
	signoff run signoff/ofdmrx_chip_bist.toml --only power -j $(SIGNOFF_JOBS) --out build/signoff/bist

bist-power-final: bist-power-run
	$(MAKE) -C tests/bist_power check negative

# Views and reports for chip integration, from a finished build and its whole
# sign-off run, in build/handoff
handoff:
	rm -rf build/handoff
	$(MAKE) -C handoff

# the committed pad order and drop maps, from the last make handoff
handoff-docs:
	cp build/handoff/pad_order.rst doc/pad_order.rst
	cp build/handoff/drop_VDD.png runs/drop_VDD.png
	cp build/handoff/drop_VSS.png runs/drop_VSS.png

# the layout picture in the README, from the final database
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/sg13g2_io.lef \
  $(KIT_LEF)/bondpad_70x70.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

PICTURE_DB ?= $(RESULTS)/6_final.odb

picture:
	mkdir -p build/picture
	echo 'read_db $(PICTURE_DB); write_def build/picture/placed.def' > build/picture/def.tcl
	openroad -exit -no_init build/picture/def.tcl > build/picture/def.log
	klayout -zz -r scripts/layout_png.py -rd design=build/picture/placed.def -rd image=runs/layout.png \
	  -rd lefs="$(PICTURE_LEFS)"
