# B stepping sources and bench

BSTEP_SRC         := $(BUILD)/bstep/src
BSTEP_BENCH_DIR   := $(BUILD)/bstep/bench
BSTEP_PATCHES     := $(sort $(wildcard eco/*.patch))
BSTEP_BENCH_PATCH := eco/03_bench_floor.patch

.PHONY: bstep-src bstep-bench-build bstep-bench bstep-bench-bad bstep-faults bstep-refresh

# Patched copy
# Every patch must apply in name order with no fuzz. Offsets are allowed, because the base bench
# keeps moving under the bench patch.
$(BSTEP_SRC)/.done: $(BSTEP_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.py model/*.py)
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
	$(MODEL_ENV) python3 $(BSTEP_SRC)/tb/gen_floor_case.py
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
# and on the B stepping against the base symbols of the floor case.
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
	@echo "the floor run failed on the base RTL and on the base symbols, as it must"

# Faults of the floor logic, which no drawn mutant reaches. The floor run must fail on each.
bstep-faults: design_b.json $(BSTEP_SRC)/.done
	bash eco/floor_faults.sh $(BSTEP_SRC) $(BSTEP_BENCH_DIR)/faults $(BENCH_VERILATOR) $(BSTEP_INC) $(BENCH_MODELS) \
	    -v $(BENCH_CELLS)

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
