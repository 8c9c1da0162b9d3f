HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(HERE)/..)
PYTHON ?= python3
NUM_CORES ?= 3
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# a finished flow build and the whole sign-off run on it
RESULTS ?= build/flow/results/ihp-sg13g2/ofdmrx_chip/base
RUN ?= build/signoff/ofdmrx_chip
OUT ?= build/handoff
SOURCE_NOTE ?=

# paths are taken from the repository root unless they are absolute
rooted = $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1))
RESULTS_DIR := $(call rooted,$(RESULTS))
RUN_DIR := $(call rooted,$(RUN))
OUT_DIR := $(call rooted,$(OUT))

TOP = ofdmrx_chip
ODB = $(RESULTS_DIR)/6_final.odb
GDS = $(RESULTS_DIR)/6_final.gds
CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODES = $(basename $(notdir $(wildcard $(ROOT)/flow/sdc/*.sdc)))
NETS = VDD VSS

# Liberty of each corner: cells, the macros that the flow names, and the pads
SRAMS := $(shell sed -n 's/^SRAMS = //p' $(ROOT)/flow/config.mk)
CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
LIBS_slow_1p08V_125C = $(CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_LIB)/$(sram)_slow_1p08V_125C.lib) $(IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib
LIBS_typ_1p20V_25C = $(CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_LIB)/$(sram)_typ_1p20V_25C.lib) $(IO_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib
# The macros ship no fast view at -40 C, so their -55 C view stands in.
LIBS_fast_1p32V_m40C = $(CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_LIB)/$(sram)_fast_1p32V_m55C.lib) $(IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib

VIEWS = $(OUT_DIR)/$(TOP).gds $(OUT_DIR)/$(TOP).lef $(OUT_DIR)/$(TOP).v $(OUT_DIR)/$(TOP).pg.v \
  $(foreach corner,$(CORNERS),$(OUT_DIR)/lib/$(TOP)_$(corner).lib $(OUT_DIR)/spef/$(TOP)_$(corner).spef) \
  $(foreach mode,$(MODES),$(OUT_DIR)/sdc/$(mode).sdc)
REPORTS = $(OUT_DIR)/pad_order.rst $(OUT_DIR)/pad_order.csv $(OUT_DIR)/abstract_check.txt $(OUT_DIR)/grid.txt $(OUT_DIR)/ir_report.txt \
  $(OUT_DIR)/current_density.txt $(OUT_DIR)/density_report.txt $(foreach net,$(NETS),$(OUT_DIR)/drop_$(net).png)

.PHONY: all

all: $(OUT_DIR)/SHA256SUMS

# inputs of a finished build
$(ODB) $(GDS) $(RUN_DIR)/report.json $(foreach corner,$(CORNERS),$(RUN_DIR)/parasitics/$(corner).spef) \
  $(foreach net,$(NETS),$(RUN_DIR)/ir/$(net).voltage.csv):
	@echo "HANDOFF FAIL: $@ is missing"; exit 1

$(OUT_DIR)/SHA256SUMS: $(VIEWS) $(REPORTS)
	cd $(OUT_DIR) && sha256sum $(patsubst $(OUT_DIR)/%,%,$^) > SHA256SUMS
	@echo "handoff: $(words $^) files in $(OUT_DIR)"

# the stream that DRC and LVS read, seal ring and fill included
$(OUT_DIR)/$(TOP).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(OUT_DIR)/$(TOP).lef $(OUT_DIR)/$(TOP).v $(OUT_DIR)/$(TOP).pg.v &: $(ODB) $(HERE)views.tcl
	@mkdir -p $(OUT_DIR)
	HANDOFF_ODB=$(ODB) HANDOFF_OUT=$(OUT_DIR) $(OPENROAD) $(HERE)views.tcl > $(OUT_DIR)/views.log 2>&1 \
	  || { tail -5 $(OUT_DIR)/views.log; exit 1; }

$(OUT_DIR)/floorplan.tsv: $(ODB) $(HERE)floorplan.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(ODB) HANDOFF_FLOORPLAN=$@ $(OPENROAD) $(HERE)floorplan.tcl > $(OUT_DIR)/floorplan.log 2>&1 \
	  || { tail -5 $(OUT_DIR)/floorplan.log; exit 1; }

# the grid as built, for the specification's derivation
$(OUT_DIR)/grid.txt: $(ODB) $(HERE)grid.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(ODB) HANDOFF_GRID=$@ $(OPENROAD) $(HERE)grid.tcl > $(OUT_DIR)/grid.log 2>&1 \
	  || { tail -5 $(OUT_DIR)/grid.log; exit 1; }

$(OUT_DIR)/pad_order.rst $(OUT_DIR)/pad_order.csv &: $(ODB) $(HERE)pad_order.tcl
	@mkdir -p $(OUT_DIR)
	HANDOFF_ODB=$(ODB) HANDOFF_PAD_RST=$(OUT_DIR)/pad_order.rst HANDOFF_PAD_CSV=$(OUT_DIR)/pad_order.csv \
	  HANDOFF_SOURCE_NOTE="$(SOURCE_NOTE)" $(OPENROAD) $(HERE)pad_order.tcl > $(OUT_DIR)/pad_order.log 2>&1 \
	  || { tail -5 $(OUT_DIR)/pad_order.log; exit 1; }

$(OUT_DIR)/abstract_check.txt: $(OUT_DIR)/$(TOP).lef $(OUT_DIR)/pad_order.csv $(OUT_DIR)/floorplan.tsv $(HERE)check_abstract.py
	$(PYTHON) $(HERE)check_abstract.py $(wordlist 1,3,$^) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@ && cat $@

# Liberty per corner, each in a session of its own
$(OUT_DIR)/lib/$(TOP)_%.lib: $(ODB) $(RUN_DIR)/parasitics/%.spef $(HERE)timing_model.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$(ODB) HANDOFF_SPEF=$(RUN_DIR)/parasitics/$*.spef HANDOFF_LIBS="$(LIBS_$*)" \
	  HANDOFF_SDC=$(ROOT)/flow/sdc/func.sdc HANDOFF_CORNER=$* HANDOFF_LIBERTY=$@ \
	  $(OPENROAD) $(HERE)timing_model.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

# the sign-off run's extraction of each corner
$(OUT_DIR)/spef/$(TOP)_%.spef: $(RUN_DIR)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@

$(OUT_DIR)/sdc/%.sdc: $(ROOT)/flow/sdc/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# peak-load IR drop and current density from the sign-off run
$(OUT_DIR)/ir_report.txt: $(RUN_DIR)/report.json $(foreach net,$(NETS),$(RUN_DIR)/ir/$(net).voltage.csv) \
    $(OUT_DIR)/floorplan.tsv $(OUT_DIR)/pad_order.csv $(HERE)ir_report.py
	cd $(ROOT) && $(PYTHON) $(HERE)ir_report.py $(RUN) $(OUT_DIR)/floorplan.tsv $(OUT_DIR)/pad_order.csv --nets $(NETS) > $@.new \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@

# The script's own verdict is left to make signoff. Its output is kept whatever
# it judged, and the report fails only where that output holds no table.
$(OUT_DIR)/current_density.txt: $(RUN_DIR)/report.json $(ROOT)/scripts/current_density.py
	@mkdir -p $(@D)
	$(PYTHON) $(ROOT)/scripts/current_density.py $(RUN_DIR) --nets $(NETS) > $@ || true

$(OUT_DIR)/density_report.txt: $(OUT_DIR)/current_density.txt $(HERE)density_report.py
	$(PYTHON) $(HERE)density_report.py $< --run $(RUN) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

$(OUT_DIR)/drop_%.png: $(RUN_DIR)/ir/%.voltage.csv $(OUT_DIR)/floorplan.tsv $(HERE)drop_map.py $(HERE)ir_report.py
	$(PYTHON) $(HERE)drop_map.py $(RUN_DIR) $(OUT_DIR)/floorplan.tsv $* $@
