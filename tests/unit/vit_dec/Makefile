HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD := $(ROOT)/build/unit/vit_dec
RTL := $(addprefix $(ROOT)/rtl/,vit_dec.sv vit_acs.sv vit_metric_bank.sv vit_traceback.sv)
BENCH := $(addprefix $(HERE),clk_gate_model.sv survivor_ram_model.sv tb_vit_dec.sv)
UNITS := 16 32 64
SEED ?= 1
JOBS ?= 40
RUNS := $(foreach n,$(UNITS),$(BUILD)/n$(n)/stress.log $(BUILD)/n$(n)/throughput.log)

.PHONY: test lint negative clean
.SECONDARY:

test: lint $(RUNS) negative
	@grep -h "cycles per" $(BUILD)/n*/throughput.log
	@fail=0; for log in $(RUNS); do grep -q "^PASS" $$log || { echo "FAIL: $$log"; fail=1; }; done; \
	  [ $$fail -eq 0 ] && echo "vit_dec unit test: PASS" || { echo "vit_dec unit test: FAIL"; exit 1; }

lint:
	@mkdir -p $(BUILD)
	@for n in $(UNITS); do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -GACS_UNITS=$$n --top-module vit_dec $(RTL) $(HERE)clk_gate_model.sv > $(BUILD)/lint$$n.log 2>&1 \
	    || { cat $(BUILD)/lint$$n.log; exit 1; }; \
	done

$(BUILD)/vectors/stress/sizes.hex: $(HERE)gen_vectors.py
	python3 $(HERE)gen_vectors.py $(BUILD)/vectors --seed $(SEED) --jobs $(JOBS)

$(BUILD)/n%/Vtb_vit_dec: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -GACS_UNITS=$* --top-module tb_vit_dec \
	  -Mdir $(BUILD)/n$* -o Vtb_vit_dec $(RTL) $(BENCH) > $(BUILD)/n$*.build.log 2>&1 || { cat $(BUILD)/n$*.build.log; exit 1; }

$(BUILD)/n%/stress.log: $(BUILD)/n%/Vtb_vit_dec $(BUILD)/vectors/stress/sizes.hex
	-$(BUILD)/n$*/Vtb_vit_dec +vectors=$(BUILD)/vectors/stress +stall +verilator+seed+$(SEED) > $@ 2>&1
	@grep -E "^(ACS_UNITS|PASS|FAIL)" $@ || tail -3 $@

$(BUILD)/n%/throughput.log: $(BUILD)/n%/Vtb_vit_dec $(BUILD)/vectors/stress/sizes.hex
	-$(BUILD)/n$*/Vtb_vit_dec +vectors=$(BUILD)/vectors/throughput > $@ 2>&1
	@grep -E "^(ACS_UNITS|PASS|FAIL)" $@ || tail -3 $@

# the checks must fail on a wrong expected bit and on a survivor write held twice
negative: $(BUILD)/n32/Vtb_vit_dec $(BUILD)/vectors/stress/sizes.hex
	@! $(BUILD)/n32/Vtb_vit_dec +vectors=$(BUILD)/vectors/stress +stall +corrupt 2>&1 | grep -q "^PASS"
	@! $(BUILD)/n32/Vtb_vit_dec +vectors=$(BUILD)/vectors/stress +stall +force_clash 2>&1 | grep -q "^PASS"
	@echo "negative runs failed as expected"

clean:
	rm -rf $(BUILD)/n16 $(BUILD)/n32 $(BUILD)/n64 $(BUILD)/vectors $(BUILD)/*.log
