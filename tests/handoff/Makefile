HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(HERE)/../..)
BUILD := $(ROOT)/build/handoff_test
CASES := $(ROOT)/tests/cases/handoff
SCRIPTS := $(ROOT)/handoff
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD := openroad -exit -no_init -threads 1
CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: all test negative

all: test negative

# A small die from the pad cells, bond pads and one macro of the kit, and its
# damaged copies: a bond pad moved off its pad, the keep-out's Metal1 and
# Metal3 obstructions dropped, and a port without a pin shape.
$(BUILD)/good.def: $(CASES)/pads.def
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/bond_pad_off.def: $(CASES)/pads.def
	@mkdir -p $(@D)
	sed 's/IO_BOND_u_pad_mbist_done_o bondpad_70x70 + FIXED ( 305000 860000 )/IO_BOND_u_pad_mbist_done_o bondpad_70x70 + FIXED ( 905000 860000 )/' $< > $@

$(BUILD)/no_keepout.def: $(CASES)/pads.def
	@mkdir -p $(@D)
	sed -e '/LAYER Metal1 RECT/d' -e 's/^BLOCKAGES 5 ;/BLOCKAGES 4 ;/' $< > $@

$(BUILD)/open_metal3.def: $(CASES)/pads.def
	@mkdir -p $(@D)
	sed -e '/LAYER Metal3 RECT/d' -e 's/^BLOCKAGES 5 ;/BLOCKAGES 4 ;/' $< > $@

$(BUILD)/no_pin_shape.def: $(CASES)/pads.def
	@mkdir -p $(@D)
	sed 's/^  + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 340000 895000 ) N ;/  ;/' $< > $@

$(BUILD)/%.odb: $(BUILD)/%.def $(HERE)make_db.tcl
	CASE_DEF=$< CASE_ODB=$@ $(OPENROAD) $(HERE)make_db.tcl > $(BUILD)/$*.db.log 2>&1 || { tail -5 $(BUILD)/$*.db.log; exit 1; }

$(BUILD)/current_density.txt: $(ROOT)/scripts/current_density.py
	@mkdir -p $(@D)
	$(PYTHON) $< $(ROOT)/tests/cases/current_density/good > $@

test: $(BUILD)/good.odb $(BUILD)/current_density.txt
	@mkdir -p $(BUILD)/good
	HANDOFF_ODB=$(BUILD)/good.odb HANDOFF_PAD_CSV=$(BUILD)/good/pad_order.csv HANDOFF_PAD_RST=$(BUILD)/good/pad_order.rst \
	  HANDOFF_PAD_COUNT=4 $(OPENROAD) $(SCRIPTS)/pad_order.tcl > $(BUILD)/good/pad_order.log 2>&1 || { tail -5 $(BUILD)/good/pad_order.log; exit 1; }
	HANDOFF_ODB=$(BUILD)/good.odb HANDOFF_FLOORPLAN=$(BUILD)/good/floorplan.tsv \
	  $(OPENROAD) $(SCRIPTS)/floorplan.tcl > $(BUILD)/good/floorplan.log 2>&1 || { tail -5 $(BUILD)/good/floorplan.log; exit 1; }
	HANDOFF_ODB=$(BUILD)/good.odb HANDOFF_OUT=$(BUILD)/good \
	  $(OPENROAD) $(SCRIPTS)/views.tcl > $(BUILD)/good/views.log 2>&1 || { tail -5 $(BUILD)/good/views.log; exit 1; }
	$(PYTHON) $(SCRIPTS)/check_abstract.py $(BUILD)/good/pads_case.lef $(BUILD)/good/pad_order.csv $(BUILD)/good/floorplan.tsv
	$(PYTHON) $(SCRIPTS)/ir_report.py $(CASES)/run $(CASES)/floorplan.tsv $(CASES)/pad_order.csv > $(BUILD)/good/ir_report.txt
	$(PYTHON) $(SCRIPTS)/density_report.py $(BUILD)/current_density.txt > $(BUILD)/good/density_report.txt
	$(PYTHON) $(SCRIPTS)/drop_map.py $(CASES)/run $(CASES)/floorplan.tsv VDD $(BUILD)/good/drop_VDD.png
	@echo "every hand-off generator passed its good input"

# $(call refuse,name,message,command): the command must fail with the message
define refuse
@if $(3) > $(BUILD)/negative/$(1).log 2>&1; then \
  cat $(BUILD)/negative/$(1).log; echo "$(1): passed a bad input"; exit 1; fi
@grep -q "$(2)" $(BUILD)/negative/$(1).log || { cat $(BUILD)/negative/$(1).log; echo "$(1): failed without \"$(2)\""; exit 1; }
@echo "$(1): $$(grep -m 1 "$(2)" $(BUILD)/negative/$(1).log)"
endef

negative: $(BUILD)/bond_pad_off.odb $(BUILD)/no_keepout.odb $(BUILD)/open_metal3.odb $(BUILD)/no_pin_shape.odb \
    $(BUILD)/good.odb $(BUILD)/current_density.txt
	@rm -rf $(BUILD)/negative
	@mkdir -p $(BUILD)/negative/open_metal3 $(BUILD)/negative/run $(BUILD)/negative/missing
	$(call refuse,pad_order,has 0 bond pads in front of it,HANDOFF_ODB=$(BUILD)/bond_pad_off.odb \
	  HANDOFF_PAD_CSV=$(BUILD)/negative/pads.csv HANDOFF_PAD_RST=$(BUILD)/negative/pads.rst HANDOFF_PAD_COUNT=4 \
	  $(OPENROAD) $(SCRIPTS)/pad_order.tcl)
	$(call refuse,pad_order_missing,is missing,HANDOFF_ODB=$(BUILD)/none.odb \
	  HANDOFF_PAD_CSV=$(BUILD)/negative/pads.csv HANDOFF_PAD_RST=$(BUILD)/negative/pads.rst $(OPENROAD) $(SCRIPTS)/pad_order.tcl)
	$(call refuse,floorplan,0 obstructions on Metal1,HANDOFF_ODB=$(BUILD)/no_keepout.odb \
	  HANDOFF_FLOORPLAN=$(BUILD)/negative/floorplan.tsv $(OPENROAD) $(SCRIPTS)/floorplan.tcl)
	$(call refuse,floorplan_missing,is missing,HANDOFF_ODB=$(BUILD)/none.odb \
	  HANDOFF_FLOORPLAN=$(BUILD)/negative/floorplan.tsv $(OPENROAD) $(SCRIPTS)/floorplan.tcl)
	$(call refuse,grid,VDD has no special wiring,HANDOFF_ODB=$(BUILD)/good.odb \
	  HANDOFF_GRID=$(BUILD)/negative/grid.txt $(OPENROAD) $(SCRIPTS)/grid.tcl)
	$(call refuse,grid_missing,is missing,HANDOFF_ODB=$(BUILD)/none.odb \
	  HANDOFF_GRID=$(BUILD)/negative/grid.txt $(OPENROAD) $(SCRIPTS)/grid.tcl)
	$(call refuse,views,port mbist_done_o has no pin shape,HANDOFF_ODB=$(BUILD)/no_pin_shape.odb \
	  HANDOFF_OUT=$(BUILD)/negative $(OPENROAD) $(SCRIPTS)/views.tcl)
	$(call refuse,views_missing,is missing,HANDOFF_ODB=$(BUILD)/none.odb HANDOFF_OUT=$(BUILD)/negative \
	  $(OPENROAD) $(SCRIPTS)/views.tcl)
	@HANDOFF_ODB=$(BUILD)/open_metal3.odb HANDOFF_OUT=$(BUILD)/negative/open_metal3 \
	  $(OPENROAD) $(SCRIPTS)/views.tcl > $(BUILD)/negative/open_metal3/views.log 2>&1
	@HANDOFF_ODB=$(BUILD)/good.odb HANDOFF_PAD_CSV=$(BUILD)/negative/open_metal3/pad_order.csv \
	  HANDOFF_PAD_RST=$(BUILD)/negative/open_metal3/pad_order.rst HANDOFF_PAD_COUNT=4 \
	  $(OPENROAD) $(SCRIPTS)/pad_order.tcl > $(BUILD)/negative/open_metal3/pad_order.log 2>&1
	@HANDOFF_ODB=$(BUILD)/good.odb HANDOFF_FLOORPLAN=$(BUILD)/negative/open_metal3/floorplan.tsv \
	  $(OPENROAD) $(SCRIPTS)/floorplan.tcl > $(BUILD)/negative/open_metal3/floorplan.log 2>&1
	$(call refuse,abstract,the keep-out is not wholly obstructed on Metal3,$(PYTHON) $(SCRIPTS)/check_abstract.py \
	  $(BUILD)/negative/open_metal3/pads_case.lef $(BUILD)/negative/open_metal3/pad_order.csv \
	  $(BUILD)/negative/open_metal3/floorplan.tsv)
	$(call refuse,abstract_missing,is missing,$(PYTHON) $(SCRIPTS)/check_abstract.py $(BUILD)/none.lef \
	  $(CASES)/pad_order.csv $(CASES)/floorplan.tsv)
	$(call refuse,timing_model,is of design 'other_chip',HANDOFF_ODB=$(BUILD)/good.odb HANDOFF_SPEF=$(CASES)/other.spef \
	  HANDOFF_LIBS=$(CELL_LIB) HANDOFF_SDC=$(ROOT)/flow/sdc/func.sdc HANDOFF_CORNER=typ_1p20V_25C \
	  HANDOFF_LIBERTY=$(BUILD)/negative/model.lib $(OPENROAD) $(SCRIPTS)/timing_model.tcl)
	$(call refuse,timing_model_missing,is missing,HANDOFF_ODB=$(BUILD)/good.odb HANDOFF_SPEF=$(BUILD)/none.spef \
	  HANDOFF_LIBS=$(CELL_LIB) HANDOFF_SDC=$(ROOT)/flow/sdc/func.sdc HANDOFF_CORNER=typ_1p20V_25C \
	  HANDOFF_LIBERTY=$(BUILD)/negative/model.lib $(OPENROAD) $(SCRIPTS)/timing_model.tcl)
	@cp -r $(CASES)/run/. $(BUILD)/negative/run
	@echo "cell_e,VDD,Metal1,310.0000,300.0000," >> $(BUILD)/negative/run/ir/VDD.voltage.csv
	$(call refuse,ir_report,VDD.voltage.csv:6: line not read,$(PYTHON) $(SCRIPTS)/ir_report.py \
	  $(BUILD)/negative/run $(CASES)/floorplan.tsv $(CASES)/pad_order.csv)
	@cp -r $(CASES)/run/. $(BUILD)/negative/missing
	@rm $(BUILD)/negative/missing/ir/VSS.current.csv
	$(call refuse,ir_report_missing,VSS.current.csv is missing,$(PYTHON) $(SCRIPTS)/ir_report.py \
	  $(BUILD)/negative/missing $(CASES)/floorplan.tsv $(CASES)/pad_order.csv)
	@head -4 $(BUILD)/current_density.txt > $(BUILD)/negative/cut_density.txt
	$(call refuse,density_report,has no verdict line,$(PYTHON) $(SCRIPTS)/density_report.py $(BUILD)/negative/cut_density.txt)
	$(call refuse,density_report_missing,is missing,$(PYTHON) $(SCRIPTS)/density_report.py $(BUILD)/none.txt)
	$(call refuse,drop_map,VDD.voltage.csv:6: line not read,$(PYTHON) $(SCRIPTS)/drop_map.py \
	  $(BUILD)/negative/run $(CASES)/floorplan.tsv VDD $(BUILD)/negative/drop.png)
	$(call refuse,drop_map_missing,is missing,$(PYTHON) $(SCRIPTS)/drop_map.py \
	  $(CASES)/run $(CASES)/floorplan.tsv VDDX $(BUILD)/negative/drop.png)
	$(call refuse,handoff_missing,HANDOFF FAIL: .*no_results/6_final.* is missing,$(MAKE) --no-print-directory -C $(SCRIPTS) \
	  RESULTS=$(BUILD)/negative/no_results RUN=$(CASES)/run OUT=$(BUILD)/negative/out)
	@echo "every hand-off generator refused its bad inputs"
