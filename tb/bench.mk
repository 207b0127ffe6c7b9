# Top-level testbench in Verilator (bench) and in the simulator (bench-sim)

BENCH_DIR     := $(BUILD)/bench
BENCH_TOP     := jd_tb
BENCH_PERIOD  := 13.333
BENCH_THREADS := 2

# Sources and runs come from design.json, so the runs here are the ones sign-off makes.
BENCH_JSON    := python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL     := $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_FILES   := $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_RUNS    := $(shell $(BENCH_JSON) '" ".join(a.replace(" ", ",").replace("+", "") for a in d["bench"]["plusargs"])')

# Memory models of our own (the kit's print every access) and the kit's clock gate cell, read at run time
BENCH_MODELS  := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
BENCH_KIT     := $(PDK_ROOT)/sky130A/libs.ref
BENCH_CELLS   := $(BENCH_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                 $(BENCH_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -DFUNCTIONAL -DUNIT_DELAY= -j $(BENCH_THREADS) --top-module $(BENCH_TOP)

.PHONY: bench bench-build bench-sim

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) design.json
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/verilator $(BENCH_MODELS) -v $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) \
	    > $(BENCH_DIR)/verilator.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }

bench-build: $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# Every run is kept in build/bench/logs. A run passes when the last line that the bench printed itself (INFO,
# ERROR, FIGURE or BENCH) is BENCH PASS and nothing printed BENCH FAIL or an error. The simulators' own
# closing lines and warnings are skipped.
bench: bench-build
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/logs/$$run.log; \
	    t0=$$(date +%s.%N); \
	    $(BENCH_DIR)/verilator/V$(BENCH_TOP) $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    t1=$$(date +%s.%N); \
	    last=$$(grep -E '^(INFO|ERROR|FIGURE|BENCH)' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then verdict=pass; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-20s %-5s %6.1f s  %s\n' $$run $$verdict $$(echo "$$t1 - $$t0" | bc) "$$(grep -m1 '^ERROR' $$log | cut -c1-150)"; \
	done | tee $(BENCH_DIR)/summary.txt; \
	end=$$(date +%s.%N); \
	printf 'total %.1f s\n' $$(echo "$$end - $$start" | bc) | tee -a $(BENCH_DIR)/summary.txt; \
	grep -h '^FIGURE' $(BENCH_DIR)/logs/*.log | tee -a $(BENCH_DIR)/summary.txt; \
	! grep -q ' FAIL ' $(BENCH_DIR)/summary.txt

# Runs beyond sign-off's twelve and its 40 s budget, with the same pass rule
BENCH_EXTRA_RUNS := test=framing_saturation test=flag_inside_stream,seed=1 test=one_beat_stream,seed=1 test=kept_tie,seed=1 \
                    test=split_before_short_slot,seed=1 test=split_held_source,seed=1

.PHONY: bench-extra
bench-extra: bench-build
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_EXTRA_RUNS); do \
	    log=$(BENCH_DIR)/logs/$$run.log; \
	    $(BENCH_DIR)/verilator/V$(BENCH_TOP) $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    last=$$(grep -E '^(INFO|ERROR|FIGURE|BENCH)' $$log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then verdict=pass; \
	    else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-20s %-5s %s\n' $$run $$verdict "$$(grep -m1 '^ERROR' $$log | cut -c1-150)"; \
	done; \
	[ $$failed -eq 0 ]

# Four-state runs in the simulator, same runs and verdict rule. reset_min runs once more from the random
# two-state start of the design that SIM_RANDOM_START selects.
BENCH_SIM_FILES := $(BENCH_MODELS) -v $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES)

bench-sim:
	@mkdir -p $(BENCH_DIR)/sim
	@for run in $(BENCH_RUNS) random-start; do \
	    log=$(BENCH_DIR)/sim/$$run.log; \
	    if [ $$run = random-start ]; then flags="$(SIM_RANDOM_START)"; args="+test=reset_min +seed=2"; \
	    else flags=""; args=$$(echo $$run | sed 's/^/+/; s/,/ +/g'); fi; \
	    $(SIM) $(SIM_FLAGS) $(SIM_THREAD_FLAGS) $$flags -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_SIM_FILES) $$args +period_ns=$(BENCH_PERIOD) \
	        > $$log 2>&1; \
	    code=$$?; \
	    last=$$(grep -E '^(INFO|ERROR|FIGURE|BENCH)' $$log | tail -1); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	    else verdict=FAIL; fi; \
	    printf '%-26s %-5s %s\n' $$run $$verdict "$$(grep -m1 '^ERROR' $$log | cut -c1-150)"; \
	done | tee $(BENCH_DIR)/sim-summary.txt; \
	! grep -q ' FAIL ' $(BENCH_DIR)/sim-summary.txt

# Planted faults in copies of the RTL, each run through every run of design.json; the script fails
# when an outcome differs from the one that tb/README.rst records (about 17 minutes).
.PHONY: bench-mutants
bench-mutants:
	python3 tb/bench_mutants.py
