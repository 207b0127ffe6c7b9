# Unit tests of the system-matrix and block-Cholesky units (Verilator)

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/back/unit
RTL   := $(ROOT)/rtl
CASES ?= k5 k1 k16_a spread
TESTS ?= slot
LANES ?= 6
BENCH := $(BUILD)/lanes$(LANES)/Vtb_back
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -DFUNCTIONAL -DUNIT_DELAY= -GLANES=$(LANES)
CELL_MODELS := -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
               -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

FILES := $(RTL)/jd_pkg.sv $(RTL)/jd_clock_gate.sv $(RTL)/jd_sram512.sv sram_model.sv \
         $(RTL)/jd_cmul.sv $(RTL)/jd_combiner.sv $(RTL)/jd_lane.sv $(RTL)/jd_lane_array.sv \
         $(RTL)/jd_window.sv $(RTL)/jd_rsqrt.sv $(RTL)/jd_sysmat_unit.sv $(RTL)/jd_bchol_unit.sv tb_back.sv

.PHONY: all images bad lanes fewer check

# everything below, at six lanes
check: all fewer bad

all: $(BENCH) images
	@cd $(ROOT) && for case in $(CASES); do for test in $(TESTS); do \
	    $(BENCH) +test=$$test +case=$$case +images=$(BUILD)/images/$$case | grep -E 'PASS|FAIL|MISMATCH|FIGURE'; \
	done; done | tee $(BUILD)/back_lanes$(LANES).log
	@! grep -q -E 'FAIL|MISMATCH' $(BUILD)/back_lanes$(LANES).log

# a 5-user slot on the memories that a 16-user slot left
fewer: $(BENCH) $(BUILD)/images/k16_a/params.hex $(BUILD)/images/k5/params.hex
	@cd $(ROOT) && $(BENCH) +test=slot +case=k16_a +images=$(BUILD)/images/k16_a \
	    +next=k5 +next_images=$(BUILD)/images/k5 | grep -E 'PASS|FAIL|MISMATCH' | tee $(BUILD)/fewer.log
	@! grep -q -E 'FAIL|MISMATCH' $(BUILD)/fewer.log

# the other accepted lane counts
lanes:
	$(MAKE) LANES=5 CASES="k5 k16_a"
	$(MAKE) LANES=7 CASES="k5 k16_a"

$(BENCH): $(FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_back -Mdir $(dir $@) $(CELL_MODELS) $(FILES)

images: $(foreach case,$(CASES),$(BUILD)/images/$(case)/params.hex)

$(BUILD)/images/%/params.hex: images.py $(ROOT)/tests/cases/%/regs.hex $(wildcard $(ROOT)/model/*.py)
	OPENBLAS_NUM_THREADS=1 python3 images.py $* $(dir $@)

# The test must fail when one expected word of the block factor is changed
bad: $(BENCH) $(BUILD)/images/k5/params.hex
	rm -rf $(BUILD)/bad
	cp -r $(BUILD)/images/k5 $(BUILD)/bad
	sed -i '20s/^\(.\{10\}\)./\1f/' $(BUILD)/bad/5_block_factor.u_fact.list
	! cmp -s $(BUILD)/images/k5/5_block_factor.u_fact.list $(BUILD)/bad/5_block_factor.u_fact.list
	@cd $(ROOT) && if $(BENCH) +test=block_factor +case=k5 +images=$(BUILD)/bad | grep -q '^PASS'; then \
	    echo "unit test passed a changed expected word"; exit 1; \
	else \
	    echo "unit test rejected the changed expected word, as it must"; \
	fi
