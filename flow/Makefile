FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
STUB_CORE ?=
include $(FLOW_DIR)/sources.mk

RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ofdmrx_chip/base
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) STUB_CORE=$(STUB_CORE)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# stage inputs
SYNTH_INPUTS = $(RTL_FILES) $(wildcard $(addsuffix /*,$(RTL_INCLUDES))) \
  $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/sources.mk $(FLOW_DIR)/config.mk
FLOORPLAN_INPUTS = $(FLOW_DIR)/sdc/func.sdc $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/padring.tcl \
  $(FLOW_DIR)/tracks.tcl $(FLOW_DIR)/routing.tcl $(FLOW_DIR)/rows.tcl $(FLOW_DIR)/pdn.tcl \
  $(FLOW_DIR)/pad_straps.tcl $(FLOW_DIR)/layer_rc.tcl $(FLOW_DIR)/config.mk
PLACE_INPUTS = $(FLOW_DIR)/place_checks.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/place_repair.tcl $(FLOW_DIR)/config.mk
CTS_INPUTS = $(FLOW_DIR)/clock_macros.tcl $(FLOW_DIR)/clock.tcl $(FLOW_DIR)/sdc/func.sdc $(FLOW_DIR)/config.mk
CTS_REPAIR_INPUTS = $(FLOW_DIR)/cts_design.tcl $(FLOW_DIR)/shift_hold.tcl $(FLOW_DIR)/keepout.tcl $(FLOW_DIR)/sdc/shift.sdc $(FLOW_DIR)/config.mk
GRT_INPUTS = $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/macro_diodes.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/global_route_antennas.tcl $(FLOW_DIR)/keepout.tcl $(FLOW_DIR)/config.mk
ROUTE_INPUTS = $(FLOW_DIR)/decap.tcl $(FLOW_DIR)/config.mk
ECO_INPUTS = $(FLOW_DIR)/eco_extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/spef_keep.py $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/antenna_margin.tcl $(FLOW_DIR)/keepout.tcl \
  $(FLOW_DIR)/sdc/shift.sdc $(FLOW_DIR)/config.mk
FINISH_INPUTS = $(FLOW_DIR)/keepout_fill.tcl $(FLOW_DIR)/config.mk
GDS_INPUTS = $(FLOW_DIR)/seal_ring.sh $(FLOW_DIR)/front_fill.py $(FLOW_DIR)/metal_fill.py $(FLOW_DIR)/config.mk

# The build folder outlives the checkout, whose files all carry the date of the
# checkout, so a stage is judged by content. The hash of its inputs, the hash of
# the stage before it, the settings given on the command line and the tool's
# version is kept beside its result, and the stage is made again whenever that
# hash changes.
relative = $(patsubst $(PROJECT_DIR)/%,%,$(abspath $(1)))
SETTINGS = $(sort $(filter-out NUM_CORES=% FLOW_WORK=% STUB_CORE=%,$(MAKEOVERRIDES)))
define run_stage
	@mkdir -p $(RESULTS)
	@hash=$$(cd $(PROJECT_DIR) && { sha256sum $(call relative,$(3)); $(if $(4),cat $(RESULTS)/$(4).sha256;) \
	  echo "$(SETTINGS)"; $(5); } | sha256sum | cut -c1-64); \
	if [ -f $(RESULTS)/$(2) ] && [ "$$hash" = "$$(cat $(RESULTS)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(2) kept"; \
	else \
	  rm -f $(RESULTS)/$(1).sha256 && $(6) && echo $$hash > $(RESULTS)/$(1).sha256; \
	fi
endef

.PHONY: synth floorplan place cts cts_repair grt route eco eco2 finish gds check_floorplan check_floorplan_bad power_sources core_area \
  correlate

synth:
	$(call run_stage,synth,1_2_yosys.v,$(SYNTH_INPUTS),,yosys -V,$(ORFS) do-yosys-canonicalize do-yosys)

# The constraints join the netlist here, so a change to them does not
# synthesize the design again.
floorplan: synth
	$(call run_stage,floorplan,2_floorplan.odb,$(FLOORPLAN_INPUTS),synth,openroad -version, \
	  cp $(FLOW_DIR)/sdc/func.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan)

place: floorplan
	$(call run_stage,place,3_place.odb,$(PLACE_INPUTS),floorplan,openroad -version,$(ORFS) do-place)

cts: place
	$(call run_stage,cts,4_cts.odb,$(CTS_INPUTS),place,openroad -version,$(ORFS) do-cts)

# Design rules, in the functional constraints, and hold in scan shift are
# repaired in two sessions after the tree, and the tree's database is written over.
cts_repair: cts
	$(call run_stage,cts_repair,4_cts.odb,$(CTS_REPAIR_INPUTS),cts,openroad -version, \
	  cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb && cp $(FLOW_DIR)/sdc/shift.sdc $(RESULTS)/shift.sdc && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/cts_design.tcl RUN_LOG_NAME_STEM=4_2_cts_design && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold)

grt: cts_repair
	$(call run_stage,grt,5_1_grt.odb,$(GRT_INPUTS),cts_repair,openroad -version,$(ORFS) do-5_1_grt)

route: grt
	$(call run_stage,route,5_3_fillcell.odb,$(ROUTE_INPUTS),grt,openroad -version, \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc)

# Repair on the routed database with extracted parasitics, into 5_route.odb.
# Extraction runs in a session of its own, since it drops the router's patches
# from the wires. The slow and fast copies of its SPEF scale the capacitance as
# sign-off's do. The functional repair and the shift repair need their own
# constraints and so their own sessions, and the second legalizes every changed
# cell and routes the nets on them.
eco: route
	$(call run_stage,eco,5_route.odb,$(ECO_INPUTS),route,openroad -version, \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  grep -q '^\*C_UNIT 1 PF$$' $(RESULTS)/5_4_eco.spef && \
	  sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(RESULTS)/5_4_eco.spef > $(RESULTS)/5_4_eco_slow.spef && \
	  sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(RESULTS)/5_4_eco.spef > $(RESULTS)/5_4_eco_fast.spef && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route)

# A second pass of the same three sessions on the first pass's routed database.
# The first pass reroutes the nets of every cell that it changed, and those
# routes cost setup that its estimate did not see (run 24: -0.15 ns in the
# repair's own figure, -0.227 ns at sign-off on the same endpoint, with the
# flow's extraction and sign-off's agreeing on that database to 1 ps). The
# second pass reads them extracted. It runs as the flow variant eco2, so the
# scripts read and write the same file names in a folder of their own; its
# input is a copy of the first pass's result, renewed whenever the first
# pass's hash changes, and its 5_route.odb replaces the first pass's for the
# stages after it.
ECO2 = $(FLOW_WORK)/results/ihp-sg13g2/ofdmrx_chip/eco2
eco2: eco
	$(call run_stage,eco2,5_route.odb,$(ECO_INPUTS),eco,openroad -version, \
	  mkdir -p $(ECO2) && \
	  { cmp -s $(RESULTS)/eco.sha256 $(ECO2)/input.sha256 || \
	    { cp $(RESULTS)/5_route.odb $(ECO2)/5_3_fillcell.odb && cp $(RESULTS)/eco.sha256 $(ECO2)/input.sha256; }; } && \
	  cp $(RESULTS)/5_route.sdc $(RESULTS)/shift.sdc $(RESULTS)/clock_period.txt $(ECO2)/ && \
	  $(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(FLOW_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	  grep -q '^\*C_UNIT 1 PF$$' $(ECO2)/5_4_eco.spef && \
	  sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(ECO2)/5_4_eco.spef > $(ECO2)/5_4_eco_slow.spef && \
	  sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(ECO2)/5_4_eco.spef > $(ECO2)/5_4_eco_fast.spef && \
	  $(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  $(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route && \
	  cp $(ECO2)/5_route.odb $(RESULTS)/5_route.odb)

# The metal fill is taken out of the keep-out before the final database is
# written. The hook is named here, beside the stage that runs it.
finish: eco2
	$(call run_stage,finish,6_final.odb,$(FINISH_INPUTS),eco2,openroad -version, \
	  $(ORFS) PRE_FINAL_REPORT_TCL=$(FLOW_DIR)/keepout_fill.tcl do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

# The seal ring joins the merged stream as a cell of its own. The front-end fill
# and then the metal fill are drawn into the merged stream's top cell
# afterwards. The metal fill tops up the flow's own, which it replaces on
# Metal2 and Metal3 within 800 um of the keep-out.
gds: finish
	$(call run_stage,gds,6_final.gds,$(GDS_INPUTS),finish,klayout -v, \
	  $(FLOW_DIR)/seal_ring.sh $(RESULTS)/6_final.def $(FLOW_WORK)/objects/ihp-sg13g2/ofdmrx_chip/base/sealring.gds && \
	  $(ORFS) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged && \
	  klayout -b -r $(FLOW_DIR)/front_fill.py -rd input=$(RESULTS)/6_1_merged.gds \
	    -rd def_file=$(RESULTS)/6_final.def -rd output=$(RESULTS)/6_2_front_fill.gds && \
	  klayout -b -r $(FLOW_DIR)/metal_fill.py -rd input=$(RESULTS)/6_2_front_fill.gds \
	    -rd def_file=$(RESULTS)/6_final.def -rd threads=$(NUM_CORES) -rd output=$(RESULTS)/6_final.gds)

check_floorplan: place
	PLACED_ODB=$(RESULTS)/3_place.odb FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

# The damaged copy must be refused for each planted fault, so this target passes
# only when the check fails with all six.
check_floorplan_bad: place
	PLACED_ODB=$(RESULTS)/3_place.odb DAMAGED_ODB=$(FLOW_WORK)/floorplan_bad.odb \
	  $(OPENROAD) $(PROJECT_DIR)/tests/cases/floorplan_bad.tcl
	if PLACED_ODB=$(FLOW_WORK)/floorplan_bad.odb FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_WORK)/floorplan_bad.log; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	grep -q "u_smp_mem0.* has its pins toward the core edge" $(FLOW_WORK)/floorplan_bad.log
	grep -q "lies in the keep-out" $(FLOW_WORK)/floorplan_bad.log
	grep -q "the NWell of instance .* reaches into the keep-out" $(FLOW_WORK)/floorplan_bad.log
	grep -q "pads on the west side are out of order" $(FLOW_WORK)/floorplan_bad.log
	grep -q "supply wire of VDD on TopMetal2 leaves the core ring toward u_pad_smp_data_i_3" $(FLOW_WORK)/floorplan_bad.log
	grep -q "scan chains are not balanced to one flip-flop" $(FLOW_WORK)/floorplan_bad.log
	echo "check_floorplan refused the damaged floorplan"

# feed points for the sign-off configuration's [power] sources
power_sources: floorplan
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) $(FLOW_DIR)/power_sources.tcl

# Wire lengths and parasitics of the worst setup paths and of the worst slew and
# capacitance nets, by Steiner estimate, global route and extraction. Sign-off's
# slow-corner SPEF can be given as CORRELATE_SPEF.
CORRELATE_ODB ?= $(RESULTS)/6_final.odb
correlate:
	CORRELATE_ODB=$(CORRELATE_ODB) CORRELATE_REPORT=$(FLOW_WORK)/$(basename $(notdir $(CORRELATE_ODB)))_correlate.txt \
	  openroad -exit -no_init -threads 4 $(FLOW_DIR)/correlate.tcl

# core corners in um, for the keep-out check of the stream
core_area:
	@$(ORFS) -s print-CORE_AREA | sed -n 's/^CORE_AREA: //p'
