# Unit tests of the lanes, reciprocal square root and covariance and whitening units (Verilator)

ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/front/unit
RTL    := $(ROOT)/rtl
CELLS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CASES  := k16_a k1 k5 spread
LANE_COUNTS := 5 6 7

# The kit's cell models give the clock gates their latch.
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -DFUNCTIONAL -DUNIT_DELAY=
CELL_FILES := $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v
LANE_FILES := $(RTL)/jd_clock_gate.sv $(RTL)/jd_cmul.sv $(RTL)/jd_combiner.sv $(RTL)/jd_lane.sv \
              $(RTL)/jd_lane_array.sv $(RTL)/jd_rsqrt.sv
COV_FILES := $(LANE_FILES) $(RTL)/jd_cov_unit.sv tb_cov.sv
WHITEN_FILES := $(RTL)/jd_clock_gate.sv $(RTL)/jd_cmul.sv $(RTL)/jd_combiner.sv $(RTL)/jd_lane.sv \
                $(RTL)/jd_lane_array.sv $(RTL)/jd_whiten_unit.sv tb_whiten.sv
MODEL_ENV := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1

.PHONY: all rsqrt cov whiten floor floor-top broken

all: rsqrt cov whiten floor floor-top broken

# expected values from the reference model
$(BUILD)/rsqrt.hex: vectors.py $(ROOT)/model/jd_model.py
	mkdir -p $(BUILD)
	$(MODEL_ENV) python3 vectors.py $(BUILD)

$(BUILD)/images.done: $(ROOT)/model/jd_model.py $(ROOT)/model/case_io.py $(ROOT)/model/gen_cases.py
	mkdir -p $(BUILD)
	$(MODEL_ENV) python3 $(ROOT)/model/gen_cases.py --cases $(BUILD)/cases --images $(BUILD)/images $(CASES)
	$(MODEL_ENV) python3 vectors.py $(BUILD) --cases $(addprefix $(BUILD)/cases/,$(CASES))
	touch $@

# reciprocal square root, every pivot
$(BUILD)/rsqrt/Vtb_rsqrt: $(RTL)/jd_clock_gate.sv $(RTL)/jd_rsqrt.sv tb_rsqrt.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_rsqrt -Mdir $(BUILD)/rsqrt $(CELL_FILES) $^

rsqrt: $(BUILD)/rsqrt/Vtb_rsqrt $(BUILD)/rsqrt.hex
	$< +vectors=$(BUILD)/rsqrt.hex | grep -E 'PASS|FAIL|mismatch' | tee $(BUILD)/rsqrt.log
	grep -q PASS $(BUILD)/rsqrt.log

# covariance unit at every accepted lane count
$(BUILD)/cov%/Vtb_cov: $(COV_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -GLANES=$* --top-module tb_cov -Mdir $(BUILD)/cov$* $(CELL_FILES) $(COV_FILES)

cov: $(foreach l,$(LANE_COUNTS),$(BUILD)/cov$(l)/Vtb_cov) $(BUILD)/images.done
	rm -f $(BUILD)/cov.log
	for lanes in $(LANE_COUNTS); do for name in $(CASES); do \
	    $(BUILD)/cov$$lanes/Vtb_cov +case=$(BUILD)/cases/$$name +images=$(BUILD)/images/$$name \
	        | grep -E 'PASS|FAIL|cycles|\]' | sed "s/^/$$name: /" ; done; done | tee $(BUILD)/cov.log
	! grep -q FAIL $(BUILD)/cov.log

# whitening unit at every accepted lane count
$(BUILD)/whiten%/Vtb_whiten: $(WHITEN_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -GLANES=$* --top-module tb_whiten -Mdir $(BUILD)/whiten$* $(CELL_FILES) $(WHITEN_FILES)

whiten: $(foreach l,$(LANE_COUNTS),$(BUILD)/whiten$(l)/Vtb_whiten) $(BUILD)/images.done
	rm -f $(BUILD)/whiten.log
	for lanes in $(LANE_COUNTS); do for name in $(CASES); do \
	    $(BUILD)/whiten$$lanes/Vtb_whiten +case=$(BUILD)/cases/$$name +images=$(BUILD)/images/$$name \
	        | grep -E 'PASS|FAIL|cycles|expected' | sed "s/^/$$name: /" ; done; done | tee $(BUILD)/whiten.log
	! grep -q FAIL $(BUILD)/whiten.log

# B stepping: every patch of eco/ must apply to the current RTL without fuzz, and the
# reciprocal square root is tested with the floor patch applied to a copy
$(BUILD)/eco/rtl/jd_rsqrt.sv: $(RTL)/jd_rsqrt.sv $(ROOT)/eco/01_pivot_floor.patch
	rm -rf $(BUILD)/eco/rtl
	mkdir -p $(BUILD)/eco/rtl
	cp $(RTL)/jd_rsqrt.sv $(BUILD)/eco/rtl/
	patch -p1 -d $(BUILD)/eco < $(ROOT)/eco/01_pivot_floor.patch

$(BUILD)/floor/Vtb_rsqrt_floor: $(RTL)/jd_clock_gate.sv $(BUILD)/eco/rtl/jd_rsqrt.sv tb_rsqrt_floor.sv
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_rsqrt_floor -Mdir $(BUILD)/floor $(CELL_FILES) $^

$(BUILD)/eco/all.done: $(wildcard $(RTL)/*.sv) $(wildcard $(ROOT)/eco/*.patch)
	rm -rf $(BUILD)/eco/all
	mkdir -p $(BUILD)/eco/all
	cp -r $(RTL) $(BUILD)/eco/all/rtl
	cp -r $(ROOT)/tb $(ROOT)/model $(BUILD)/eco/all/
	for patch in $(sort $(wildcard $(ROOT)/eco/*.patch)); do patch -p1 -F0 -d $(BUILD)/eco/all < $$patch || exit 1; done
	touch $@

floor: $(BUILD)/floor/Vtb_rsqrt_floor $(BUILD)/rsqrt.hex $(BUILD)/eco/all.done
	$< +vectors=$(BUILD)/rsqrt_floor.hex | grep -E 'PASS|FAIL|mismatch|floor event' | tee $(BUILD)/floor.log
	grep -q PASS $(BUILD)/floor.log
	$< +vectors=$(BUILD)/rsqrt.hex | grep -q FAIL
	@echo "the floored unit differs from the base on the unfloored vectors, as it must"

# The whole block, base and B stepping, on a slot whose last antenna has no residual. Each
# must give its own model's symbols and FLOOR value and fail on the other's.
TOP_FILES := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MODELS := $(ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(ROOT)/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
TOP_FLAGS := $(VERILATOR_FLAGS) --timescale 1ns/1ps --top-module tb_floor_top $(SRAM_MODELS) \
             -v $(CELLS)/primitives.v -v $(CELLS)/sky130_fd_sc_hd.v

$(BUILD)/floor_cases.done: vectors.py $(BUILD)/images.done
	$(MODEL_ENV) python3 vectors.py $(BUILD) --floor $(BUILD)/cases/k1 $(BUILD)/floor_cases
	touch $@

$(BUILD)/top_base/Vtb_floor_top: $(addprefix $(ROOT)/,$(TOP_FILES)) tb_floor_top.sv
	mkdir -p $(@D)
	verilator $(TOP_FLAGS) -Mdir $(@D) $(addprefix $(ROOT)/,$(TOP_FILES)) tb_floor_top.sv

$(BUILD)/top_b/Vtb_floor_top: $(BUILD)/eco/all.done tb_floor_top.sv
	mkdir -p $(@D)
	verilator $(TOP_FLAGS) -Mdir $(@D) $(addprefix $(BUILD)/eco/all/,$(TOP_FILES)) tb_floor_top.sv

floor-top: $(BUILD)/top_base/Vtb_floor_top $(BUILD)/top_b/Vtb_floor_top $(BUILD)/floor_cases.done
	rm -f $(BUILD)/floor_top.log
	$(BUILD)/top_base/Vtb_floor_top +case=$(BUILD)/floor_cases/base +floor=0 | grep -E 'PASS|FAIL' | tee -a $(BUILD)/floor_top.log
	$(BUILD)/top_b/Vtb_floor_top +case=$(BUILD)/floor_cases/stepping_b +floor=1 | grep -E 'PASS|FAIL' | tee -a $(BUILD)/floor_top.log
	! grep -q FAIL $(BUILD)/floor_top.log
	$(BUILD)/top_base/Vtb_floor_top +case=$(BUILD)/floor_cases/stepping_b +floor=1 | grep -q FAIL
	$(BUILD)/top_b/Vtb_floor_top +case=$(BUILD)/floor_cases/base +floor=0 | grep -q FAIL
	@echo "each revision fails the other's expectation, as it must"

# Each test must fail on a wrong expectation: one changed digit in the reciprocal
# vectors, in the u_cov image and in the data ring.
broken: $(BUILD)/rsqrt/Vtb_rsqrt $(BUILD)/cov6/Vtb_cov $(BUILD)/whiten6/Vtb_whiten $(BUILD)/rsqrt.hex $(BUILD)/images.done
	rm -rf $(BUILD)/broken
	mkdir -p $(BUILD)/broken
	sed '2000s/.$$/7/' $(BUILD)/rsqrt.hex > $(BUILD)/broken/rsqrt.hex
	! cmp -s $(BUILD)/rsqrt.hex $(BUILD)/broken/rsqrt.hex
	$(BUILD)/rsqrt/Vtb_rsqrt +vectors=$(BUILD)/broken/rsqrt.hex | grep -q FAIL
	cp -r $(BUILD)/images/k1 $(BUILD)/broken/k1
	sed -i '20s/^\(@... .......\)./\19/' $(BUILD)/broken/k1/2_covariance.u_cov.hex
	! cmp -s $(BUILD)/images/k1/2_covariance.u_cov.hex $(BUILD)/broken/k1/2_covariance.u_cov.hex
	$(BUILD)/cov6/Vtb_cov +case=$(BUILD)/cases/k1 +images=$(BUILD)/broken/k1 | grep -q FAIL
	cp -r $(BUILD)/cases/k1 $(BUILD)/broken/k1_case
	sed -i '3000s/^./9/' $(BUILD)/broken/k1_case/ring.hex
	! cmp -s $(BUILD)/cases/k1/ring.hex $(BUILD)/broken/k1_case/ring.hex
	$(BUILD)/whiten6/Vtb_whiten +case=$(BUILD)/broken/k1_case +images=$(BUILD)/images/k1 | grep -q FAIL
	@echo "every test rejected a wrong expectation, as it must"
