HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(HERE)/../..)
BUILD := $(ROOT)/build/bist_power
CASES := $(ROOT)/tests/cases/bist_power
SCRIPT := python3 $(ROOT)/scripts/bist_power.py
WORKLOAD ?= build/signoff/ofdmrx_chip
BIST ?= build/signoff/bist

.PHONY: all check test negative

all: test negative

# two sign-off runs' output folders
check:
	cd $(ROOT) && $(SCRIPT) $(WORKLOAD) $(BIST)

test:
	$(SCRIPT) $(CASES)/workload $(CASES)/bist

# each bad pair must fail with its own message
negative:
	@mkdir -p $(BUILD)
	@fail=0; \
	for entry in "$(CASES)/bist $(CASES)/workload:not less than the workload's" \
	    "$(CASES)/workload $(CASES)/no_figure:gives no power_mw" \
	    "$(CASES)/workload $(CASES)/failed:power check in" \
	    "$(CASES)/workload $(CASES)/missing:cannot be read"; do \
	  folders=$${entry%%:*}; message=$${entry#*:}; \
	  if $(SCRIPT) $$folders >$(BUILD)/negative.log 2>&1; then \
	    echo "$$folders passed"; fail=1; \
	  elif grep -q "$$message" $(BUILD)/negative.log; then \
	    echo "$$(grep -m 1 "$$message" $(BUILD)/negative.log)"; \
	  else \
	    cat $(BUILD)/negative.log; echo "$$folders failed without \"$$message\""; fail=1; \
	  fi; \
	done; \
	[ $$fail -eq 0 ] && echo "every bad input failed as expected"
