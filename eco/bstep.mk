# B stepping sources and bench

BSTEP_SRC         := $(BUILD)/bstep/src
BSTEP_BENCH_DIR   := $(BUILD)/bstep/bench
BSTEP_PATCHES     := $(sort $(wildcard eco/*.patch))
BSTEP_BENCH_PATCH := eco/03_bench_floor.patch

.PHONY: bstep-src bstep-bench-build bstep-bench bstep-bench-bad bstep-faults bstep-refresh

# Patched copy
# Every patch must apply in name order with no fuzz. Offsets are allowed, because the base bench
# keeps moving under the bench patch.
$(BSTEP_SRC)/.done: $(BSTEP_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.py model/*.py tests/cases/*/*.hex)
	rm -rf $(BSTEP_SRC)
	mkdir -p $(BSTEP_SRC)
	cp -r rtl tb model $(BSTEP_SRC)/
	for patch in $(BSTEP_PATCHES); do \
	    echo "$$patch" >> $(BSTEP_SRC)/patch.log; \
	    patch -p1 -F0 -f --no-backup-if-mismatch -d $(BSTEP_SRC) < $$patch >> $(BSTEP_SRC)/patch.log 2>&1 \
	        || { cat $(BSTEP_SRC)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	cat $(BSTEP_SRC)/patch.log
	! grep -q -i -E 'fuzz|reject|FAILED' $(BSTEP_SRC)/patch.log
	$(MODEL_ENV) python3 $(BSTEP_SRC)/tb/gen_floor_case.py --base tests/cases
	touch $@

bstep-src: $(BSTEP_SRC)/.done

design_b.json: design.json eco/design_b.py
	python3 eco/design_b.py

# Bench
# The bench target itself runs, on the sources and runs of design_b.json, so the pass rule is the same.
# These are expanded only when a recipe runs, after design_b.json has been brought up to date.
BSTEP_JSON  = python3 -c 'import json, sys; d = json.load(open("design_b.json")); print(eval(sys.argv[1]))'
BSTEP_RTL   = $(shell $(BSTEP_JSON) '" ".join(d["files"])')
BSTEP_FILES = $(shell $(BSTEP_JSON) '" ".join(d["bench"]["files"])')
BSTEP_INC   = $(shell $(BSTEP_JSON) '" ".join("-I" + i for i in d["inc"] + d["bench"]["inc"])')
BSTEP_RUNS  = $(shell $(BSTEP_JSON) '" ".join(a.replace(" ", ",").replace("+", "") for a in d["bench"]["plusargs"])')
BSTEP_BENCH = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) BENCH_DIR=$(BSTEP_BENCH_DIR) BENCH_RTL="$(BSTEP_RTL)" \
              BENCH_FILES="$(BSTEP_FILES)" BENCH_RUNS="$(BSTEP_RUNS)" BENCH_VERILATOR="$(BENCH_VERILATOR) $(BSTEP_INC)"

bstep-bench-build: design_b.json $(BSTEP_SRC)/.done
	$(BSTEP_BENCH) bench-build

bstep-bench: design_b.json $(BSTEP_SRC)/.done
	$(BSTEP_BENCH) bench

# The floor run must fail on the base RTL, where FLOOR never rises and the symbols are the base's,
# and on the B stepping against the base symbols of the floor case. The saturation run must fail the
# same two ways in sat_strong, and on cases without a floor count. The case generator must refuse
# committed cases with k1 and sat_strong swapped and one word of spread changed.
BSTEP_BAD := $(BSTEP_BENCH_DIR)/bad

bstep-bench-bad: bstep-bench-build
	rm -rf $(BSTEP_BAD)
	mkdir -p $(BSTEP_BAD)
	$(BENCH_VERILATOR) $(BSTEP_INC) -Mdir $(BSTEP_BAD)/verilator $(BENCH_MODELS) -v $(BENCH_CELLS) $(BENCH_RTL) \
	    $(BSTEP_FILES) > $(BSTEP_BAD)/verilator.log 2>&1 || { tail -30 $(BSTEP_BAD)/verilator.log; exit 1; }
	$(BSTEP_BAD)/verilator/V$(BENCH_TOP) +test=one_user +floor +period_ns=$(BENCH_PERIOD) > $(BSTEP_BAD)/base_rtl.log 2>&1 || true
	grep -q '^BENCH FAIL' $(BSTEP_BAD)/base_rtl.log
	grep -m1 '^ERROR.*no irq for FLOOR' $(BSTEP_BAD)/base_rtl.log
	$(BSTEP_BENCH_DIR)/verilator/V$(BENCH_TOP) +test=one_user +floor +floor_case=$(BSTEP_SRC)/tests/cases/floor_20db_base \
	    +period_ns=$(BENCH_PERIOD) > $(BSTEP_BAD)/base_symbols.log 2>&1 || true
	grep -q '^BENCH FAIL' $(BSTEP_BAD)/base_symbols.log
	grep -m1 '^ERROR.*(floor_20db) word' $(BSTEP_BAD)/base_symbols.log
	$(BSTEP_BAD)/verilator/V$(BENCH_TOP) +test=saturation +period_ns=$(BENCH_PERIOD) > $(BSTEP_BAD)/saturation_base_rtl.log 2>&1 || true
	grep -q '^BENCH FAIL' $(BSTEP_BAD)/saturation_base_rtl.log
	grep -m1 '^ERROR.*strong user: IRQ_STATUS .*FLOOR should be 1' $(BSTEP_BAD)/saturation_base_rtl.log
	grep -m1 '^ERROR.*(sat_strong) word' $(BSTEP_BAD)/saturation_base_rtl.log
	$(BSTEP_BENCH_DIR)/verilator/V$(BENCH_TOP) +test=saturation +saturation_cases=$(BSTEP_SRC)/tests/cases/base_symbols \
	    +period_ns=$(BENCH_PERIOD) > $(BSTEP_BAD)/saturation_base_symbols.log 2>&1 || true
	grep -q '^BENCH FAIL' $(BSTEP_BAD)/saturation_base_symbols.log
	grep -m1 '^ERROR.*strong user: IRQ_STATUS .*FLOOR should be 0' $(BSTEP_BAD)/saturation_base_symbols.log
	grep -m1 '^ERROR.*(sat_strong) word' $(BSTEP_BAD)/saturation_base_symbols.log
	$(BSTEP_BENCH_DIR)/verilator/V$(BENCH_TOP) +test=saturation +saturation_cases=tests/cases +period_ns=$(BENCH_PERIOD) \
	    > $(BSTEP_BAD)/saturation_no_count.log 2>&1 || true
	grep -q '^BENCH FAIL' $(BSTEP_BAD)/saturation_no_count.log
	grep -m1 '^ERROR.*case spread: no floor count' $(BSTEP_BAD)/saturation_no_count.log
	rm -rf $(BSTEP_BAD)/committed
	cp -r tests/cases $(BSTEP_BAD)/committed
	mv $(BSTEP_BAD)/committed/k1 $(BSTEP_BAD)/committed/k1_moved
	mv $(BSTEP_BAD)/committed/sat_strong $(BSTEP_BAD)/committed/k1
	mv $(BSTEP_BAD)/committed/k1_moved $(BSTEP_BAD)/committed/sat_strong
	sed -i '2y/0123456789abcdef/123456789abcdef0/' $(BSTEP_BAD)/committed/spread/out.hex
	! $(MODEL_ENV) python3 $(BSTEP_SRC)/tb/gen_floor_case.py --base $(BSTEP_BAD)/committed --cases $(BSTEP_BAD)/generated \
	    > $(BSTEP_BAD)/generator.log 2>&1
	grep -m1 '^FAIL spread: the committed symbols differ' $(BSTEP_BAD)/generator.log
	grep -m1 '^FAIL sat_strong: no block pivot floored' $(BSTEP_BAD)/generator.log
	grep -m1 '^FAIL k1: the floor acts' $(BSTEP_BAD)/generator.log
	@echo "the floor and saturation runs failed on the base RTL and on the base symbols, the saturation run"
	@echo "without floor counts, and the case generator on wrong committed cases, as they must"

# Faults of the floor logic, which no drawn mutant reaches. The floor run must fail on each, and the
# saturation run on each but the ignored enable, because it never enables FLOOR.
BSTEP_SATURATION_FAULTS := clear_ignored table_unfloored event_without_valid floor_below_512

bstep-faults: design_b.json $(BSTEP_SRC)/.done
	bash eco/floor_faults.sh $(BSTEP_SRC) $(BSTEP_BENCH_DIR)/faults $(BENCH_VERILATOR) $(BSTEP_INC) $(BENCH_MODELS) \
	    -v $(BENCH_CELLS)
	@missed=0; \
	for fault in $(BSTEP_SATURATION_FAULTS); do \
	    dir=$(BSTEP_BENCH_DIR)/faults/$$fault; \
	    $$dir/verilator/V$(BENCH_TOP) +test=saturation +period_ns=$(BENCH_PERIOD) > $$dir/saturation.log 2>&1; \
	    if grep -q '^BENCH FAIL' $$dir/saturation.log; then \
	        echo "$$fault in saturation: caught, $$(grep -m1 '^ERROR' $$dir/saturation.log | cut -c1-140)"; \
	    else \
	        echo "$$fault in saturation: NOT caught"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	exit $$missed

# Rewrites the bench patch against the current tb/ and model/. Its hunks may need fuzz here, and the
# rewritten patch must then apply without. The folder goes again when the copy is rebuilt.
BSTEP_REFRESH := $(BSTEP_SRC)/refresh

bstep-refresh:
	rm -rf $(BSTEP_REFRESH)
	mkdir -p $(BSTEP_REFRESH)/old $(BSTEP_REFRESH)/new
	cp -r tb model $(BSTEP_REFRESH)/old/
	cp -r tb model $(BSTEP_REFRESH)/new/
	patch -p1 -f --no-backup-if-mismatch -d $(BSTEP_REFRESH)/new < $(BSTEP_BENCH_PATCH)
	head -1 $(BSTEP_BENCH_PATCH) > $(BSTEP_REFRESH)/patch
	echo >> $(BSTEP_REFRESH)/patch
	cd $(BSTEP_REFRESH) && { \
	    status=0; \
	    for file in $$(cd new && find tb model -type f -not -name '*.pyc' | sort); do \
	        if [ -f old/$$file ]; then old=old/$$file; label=a/$$file; else old=/dev/null; label=/dev/null; fi; \
	        diff -u --label $$label --label b/$$file $$old new/$$file || [ $$? -eq 1 ] || status=2; \
	    done >> patch; \
	    exit $$status; }
	mv $(BSTEP_REFRESH)/patch $(BSTEP_BENCH_PATCH)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) bstep-src
