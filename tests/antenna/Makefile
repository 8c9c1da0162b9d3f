HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(HERE)/../..)
BUILD := $(ROOT)/build/antenna
CHECK := $(ROOT)/scripts/strict_antenna.sh
MAKE_CASE := klayout -b -r $(ROOT)/tests/cases/antenna/make_case.py
GDS ?= build/flow/results/ihp-sg13g2/ofdmrx_chip/base/6_final.gds
THREADS ?= 4

.PHONY: all final test negative

all: test negative

# the chip's final stream, over half an hour
final:
	cd $(ROOT) && test -s $(GDS) || { echo "ANTENNA FAIL: $(GDS) is missing"; exit 1; }
	cd $(ROOT) && $(CHECK) $(GDS) ofdmrx_chip $(THREADS)

test:
	@mkdir -p $(BUILD)
	@$(MAKE_CASE) -rd defect=none -rd output=$(BUILD)/none.gds
	$(CHECK) $(BUILD)/none.gds ofdmrx_chip 2

# a long Metal2 wire on a gate, bare or with a diode that joins only on Metal3, must each fail
negative:
	@mkdir -p $(BUILD)
	@for defect in long_metal late_diode; do \
	  $(MAKE_CASE) -rd defect=$$defect -rd output=$(BUILD)/$$defect.gds || exit 1; \
	  if $(CHECK) $(BUILD)/$$defect.gds ofdmrx_chip 2 >$(BUILD)/$$defect.out 2>&1; then \
	    cat $(BUILD)/$$defect.out; echo "antenna check passed $$defect"; exit 1; fi; \
	  grep "^antenna: Ant.b_Metal2 " $(BUILD)/$$defect.out || { cat $(BUILD)/$$defect.out; exit 1; }; \
	done
	@echo "antenna check failed on both damaged layouts as expected"
