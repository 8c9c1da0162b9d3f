HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(HERE)/../..)
BUILD := $(ROOT)/build/keepout
CHECK := klayout -b -r $(ROOT)/scripts/check_keepout.py
MAKE_CASE := klayout -b -r $(ROOT)/tests/cases/keepout/make_case.py
GDS ?= build/flow/results/ihp-sg13g2/ofdmrx_chip/base/6_final.gds
CORE_AREA ?= $(shell $(MAKE) -s --no-print-directory -C $(ROOT)/flow core_area)

.PHONY: all final test negative

all: test negative

# the chip's final stream
final:
	cd $(ROOT) && test -s $(GDS) || { echo "KEEP-OUT FAIL: $(GDS) is missing"; exit 1; }
	cd $(ROOT) && $(CHECK) -rd input=$(GDS) -rd core="$(CORE_AREA)"

test:
	@mkdir -p $(BUILD)
	@$(MAKE_CASE) -rd defect=none -rd output=$(BUILD)/good.gds
	$(CHECK) -rd input=$(BUILD)/good.gds -rd core="0 0 400 400"

# fill in the keep-out, a via across its edge and a well over its edge must each fail
negative:
	@mkdir -p $(BUILD)
	@for defect in metal_fill via_edge nwell_edge; do \
	  $(MAKE_CASE) -rd defect=$$defect -rd output=$(BUILD)/$$defect.gds || exit 1; \
	  if $(CHECK) -rd input=$(BUILD)/$$defect.gds -rd core="0 0 400 400" >$(BUILD)/$$defect.log 2>&1; then \
	    cat $(BUILD)/$$defect.log; echo "keep-out check passed $$defect"; exit 1; fi; \
	  grep "^keep-out: " $(BUILD)/$$defect.log || { cat $(BUILD)/$$defect.log; exit 1; }; \
	done
	@echo "keep-out check failed on the three damaged layouts as expected"
