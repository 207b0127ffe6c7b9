# Unit tests of the interface blocks (Verilator)

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/periph/unit
RTL   := $(ROOT)/rtl
SEEDS ?= 1 2 3 4
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -DFUNCTIONAL -DUNIT_DELAY=
CELL_MODELS := -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
               -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

APB_FILES := $(RTL)/jd_pkg.sv $(RTL)/jd_sync2.sv $(RTL)/jd_reset_sync.sv $(RTL)/jd_apb_bridge.sv \
             $(RTL)/jd_clock_gate.sv $(RTL)/jd_regfile.sv tb_apb.sv
STREAM_FILES := $(RTL)/jd_stream_in.sv $(RTL)/jd_stream_out.sv tb_streams.sv
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
OUT_FILES := $(RTL)/jd_sram512.sv $(RTL)/jd_sram256.sv $(RTL)/jd_out_engine.sv $(RTL)/jd_stream_out.sv \
             $(SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v tb_out.sv

.PHONY: all apb streams out seq

all: apb streams out seq

$(BUILD)/apb/Vtb_apb: $(APB_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_apb -Mdir $(BUILD)/apb $(CELL_MODELS) $(APB_FILES)

$(BUILD)/streams/Vtb_streams: $(STREAM_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_streams -Mdir $(BUILD)/streams $(STREAM_FILES)

$(BUILD)/seq/Vtb_seq: $(RTL)/jd_sequencer.sv tb_seq.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_seq -Mdir $(BUILD)/seq $^

$(BUILD)/out/Vtb_out: $(OUT_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_out -Mdir $(BUILD)/out $(OUT_FILES)

# each seed starts from another random state of every flop
apb: $(BUILD)/apb/Vtb_apb
	@for seed in $(SEEDS); do $< +verilator+rand+reset+2 +verilator+seed+$$seed | grep -E 'PASS|FAIL' ; done | tee $(BUILD)/apb.log
	@! grep -q FAIL $(BUILD)/apb.log

streams: $(BUILD)/streams/Vtb_streams
	@for seed in $(SEEDS); do $< +verilator+rand+reset+2 +verilator+seed+$$seed | grep -E 'PASS|FAIL' ; done | tee $(BUILD)/streams.log
	@! grep -q FAIL $(BUILD)/streams.log

# the kit's memory model prints every access, so only the verdicts are kept
out: $(BUILD)/out/Vtb_out
	@for seed in $(SEEDS); do $< +verilator+rand+reset+2 +verilator+seed+$$seed | grep -E 'PASS|FAIL' ; done | tee $(BUILD)/out.log
	@! grep -q FAIL $(BUILD)/out.log

seq: $(BUILD)/seq/Vtb_seq
	@for seed in $(SEEDS); do $< +verilator+rand+reset+2 +verilator+seed+$$seed | grep -E 'PASS|FAIL' ; done | tee $(BUILD)/seq.log
	@! grep -q FAIL $(BUILD)/seq.log
