# pass_sched unit bench, every run by default; FFT=rtl builds with rtl/fft128
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/pass_sched
THREADS ?= 2

FFT ?= model
RTL := pass_sched eq_demap deint reenc hdr_parse dp_packet mem_arb ready_queue fft_feed smp_wb \
       vit_dec vit_acs vit_metric_bank vit_traceback
ifeq ($(FFT),model)
FFT_SOURCES := fft128_model.sv
else
RTL += fft128 fft_bf2i fft_bf2ii fft_cmul fft_delay_ff fft_delay_sram fft_output_stage fft_rot8 fft_twiddle
endif
SOURCES := $(foreach m,$(RTL),$(ROOT)/rtl/$(m).sv) $(FFT_SOURCES) \
           clk_gate_model.sv sram_model.sv sram2p_model.sv tb_pass_sched.sv

RUNS := run-decode run-bist run-load16 run-load32 run-load64 run-stall run-hold16 run-hold32 run-hold64 run-corrupt

.PHONY: all $(RUNS)
all: $(RUNS)

$(BUILD)/%/events.hex: gen_vectors.py
	python3 gen_vectors.py $(BUILD)/$* $*

$(BUILD)/obj$(FFT)%/Vtb_pass_sched: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module tb_pass_sched -GACS_UNITS=$* -Mdir $(BUILD)/obj$(FFT)$* $(SOURCES) \
	  > $(BUILD)/build$(FFT)$*.log 2>&1 || (tail -30 $(BUILD)/build$(FFT)$*.log; exit 1)

define run_bench
	$(BUILD)/obj$(FFT)$(1)/Vtb_pass_sched +vectors=$(BUILD)/$(2) $(4) | tee $(BUILD)/$(3)$(FFT)$(1).log
	grep -q '^PASS' $(BUILD)/$(3)$(FFT)$(1).log
endef

run-decode: $(BUILD)/obj$(FFT)32/Vtb_pass_sched $(BUILD)/decode/events.hex
	$(call run_bench,32,decode,decode,+ready=70)

run-bist: $(BUILD)/obj$(FFT)32/Vtb_pass_sched $(BUILD)/bist/events.hex
	$(call run_bench,32,bist,bist,)

run-load16: $(BUILD)/obj$(FFT)16/Vtb_pass_sched $(BUILD)/load/events.hex
	$(call run_bench,16,load,load,)

run-load32: $(BUILD)/obj$(FFT)32/Vtb_pass_sched $(BUILD)/load/events.hex
	$(call run_bench,32,load,load,)

run-load64: $(BUILD)/obj$(FFT)64/Vtb_pass_sched $(BUILD)/load/events.hex
	$(call run_bench,64,load,load,)

# short third passes right behind long ones, held at their snapshot step
run-hold16: $(BUILD)/obj$(FFT)16/Vtb_pass_sched $(BUILD)/hold/events.hex
	$(call run_bench,16,hold,hold,+holds)

run-hold32: $(BUILD)/obj$(FFT)32/Vtb_pass_sched $(BUILD)/hold/events.hex
	$(call run_bench,32,hold,hold,+holds)

run-hold64: $(BUILD)/obj$(FFT)64/Vtb_pass_sched $(BUILD)/hold/events.hex
	$(call run_bench,64,hold,hold,+holds)

# a slow host link: packets back up into the channel buffers
run-stall: $(BUILD)/obj$(FFT)32/Vtb_pass_sched $(BUILD)/load/events.hex
	$(call run_bench,32,load,stall,+ready=1 +nolimit)

# the bench must fail on one wrong expected byte
run-corrupt: $(BUILD)/obj$(FFT)32/Vtb_pass_sched $(BUILD)/decode/events.hex
	rm -rf $(BUILD)/corrupt
	cp -r $(BUILD)/decode $(BUILD)/corrupt
	sed -i '20s/.*/0ff/' $(BUILD)/corrupt/expect1.hex
	$(BUILD)/obj$(FFT)32/Vtb_pass_sched +vectors=$(BUILD)/corrupt > $(BUILD)/corrupt.log
	grep -q '^FAIL' $(BUILD)/corrupt.log
