# Joint detector build
#
# make test      what CI runs on every landing (bench, flow through global placement, equivalence, early
#                sign-off, for the base, the compact derivative and the 90 MHz grade)
# make signoff   rebuild from a clean checkout to GDS and run the whole sign-off of all six levels
# LEVEL=compact  runs a layout target for the compact derivative, LEVEL=fast for the grade (flow/levels.mk)

SHELL := /bin/bash
.DEFAULT_GOAL := test

DESIGN   := joint_detector
BUILD    := build
THREADS  ?= 8

include flow/levels.mk
include tools/tools.mk
include flow/synth.mk
include flow/flow.mk
include flow/bstep.mk
include tb/bench.mk
include model/model.mk
include tests/checks.mk
include eco/bstep.mk

.PHONY: test test-base test-base-serial test-levels signoff signoff-level signoff-shared signoff-function signoff-early unit test-compact \
	test-fast

# Unit tests of each group of units against the model's memory images
unit:
	$(MAKE) -C tests/unit/front
	$(MAKE) -C tests/unit/back
	$(MAKE) -C tests/unit/back lanes
	$(MAKE) -C tests/unit/periph

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

signoff-early: place-global
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_1_place_gp.def --out $(BUILD)/signoff/early$(LEVEL_SUFFIX)

# The derivative's flow through global placement, its floorplan check and its early sign-off, and
# the derivative's floorplan bounds seen to refuse the base's placed layout
test-compact:
	$(MAKE) LEVEL=compact place-global check-floorplan signoff-early
	$(MAKE) check-floorplan-compact-bad

# The grade's synthesis, flow through global placement, equivalence of its placed netlist, floorplan
# check and early sign-off, and the grade's floorplan bounds seen to refuse the derivative's outline
test-fast:
	$(MAKE) LEVEL=fast synth place-global check-floorplan equiv-placed signoff-early
	$(MAKE) check-floorplan-fast-bad

# The base's checks run beside the derivative's and then the grade's. The kit views and the base's
# placement, which the derivative's bad case reads, come first; each group runs its targets in order.
test-base: model-test unit signoff-function bench-extra place-global equiv-placed signoff-early check-floorplan check-spares \
	scan-sim xprop-sim

test-levels:
	$(MAKE) -j1 test-compact
	$(MAKE) -j1 test-fast

test-base-serial:
	$(MAKE) -j1 test-base

test: $(KIT_DIR)/.done
	$(MAKE) -j1 place-global
	$(MAKE) -j2 test-base-serial test-levels

# Six levels are rebuilt and judged in three chains side by side: the base, the compact derivative
# and the 90 MHz grade, each followed by its B stepping. In each chain the level goes to GDS, its
# views and the project's own checks on the final layout, then sign-off; the B stepping's ECO on that
# layout, its views, equivalence, XOR, the own checks on its netlist, then sign-off. Every step runs,
# and the target fails at the end naming what failed in which chain. Each chain's output goes to its
# log.
FINAL_CHECKS  := $(LEVEL_BUILD)/checks_final
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := $(BUILD)/logs

# what the chains read, built once ahead of them. Each chain starts without this make's hand-off
# database and views folder (flow/views.mk exports them), so that it takes its own level's.
signoff-shared: $(NETLIST) $(KIT_DIR)/.done bstep-synth bstep-src design_b.json design_fast.json

# the 90 MHz grade's design descriptions, generated from the 75 MHz ones
design_fast.json design_fast_b.json &: design.json design_b.json scripts/design_fast.py
	python3 scripts/design_fast.py

signoff: signoff-shared
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/signoff_*.failed
	@pids=""; \
	for level in $(LEVELS); do \
		env -u HANDOFF -u VIEWS_DIR HEAVY_TURN="$(HEAVY_TURN_RUN)" \
			$(MAKE) LEVEL=$$level signoff-level > $(SIGNOFF_LOGS)/signoff_$$level.log 2>&1 & \
		pids="$$pids $$!"; \
		echo "chain $$level: $(SIGNOFF_LOGS)/signoff_$$level.log"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	env -u HANDOFF -u VIEWS_DIR $(MAKE) LEVEL=fast check-view-lef > $(SIGNOFF_LOGS)/check_view_lef.log 2>&1 \
		|| echo "fast: check-view-lef" > $(SIGNOFF_LOGS)/signoff_lef.failed; \
	grep -E '^(pass|FAIL|view lef)' $(SIGNOFF_LOGS)/check_view_lef.log; \
	for level in $(LEVELS); do \
		echo "== chain $$level"; grep -E '^(SIGNOFF [A-Z]+|failed)' $(SIGNOFF_LOGS)/signoff_$$level.log; \
	done; \
	failed=$$(cat $(SIGNOFF_LOGS)/signoff_*.failed 2>/dev/null); \
	if [ $$status -ne 0 ] || [ -n "$$failed" ]; then echo "failed: $${failed:-a chain stopped}"; exit 1; fi

BSTEP_NETLIST_FINAL = $(BSTEP_STEM).v

# The chains take turns at the heavy steps. One whole sign-off of this block peaks near 19 GB in its
# main process and release 1.1 reached 36.4 GB with one sign-off beside the other chain's steps, so
# by default sign-offs run one at a time, and sign-off, detailed routing and the XOR share two slots,
# which leaves a sign-off beside at most one other heavy step. Everything else runs side by side.
# Two sign-offs at once (SIGNOFF_SLOTS=2 HEAVY_SLOTS=3) need about 60 GB of memory and swap.
SIGNOFF_SLOTS  ?= 1
HEAVY_SLOTS    ?= 2
export HEAVY_SLOTS
HEAVY_TURN_RUN := scripts/heavy_turn.sh $(abspath $(SIGNOFF_LOGS))
SIGNOFF_TURN   := scripts/heavy_turn.sh --kind signoff --slots $(SIGNOFF_SLOTS) $(abspath $(SIGNOFF_LOGS)) $(HEAVY_TURN_RUN)

signoff-level: gds views clock-report timing-report
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) check-spares SPARES_DEF=$(FLOW_DIR)/7_eco.def || failed="$$failed check-spares"; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_DIR)/7_eco.v CHECKS_DIR=$(FINAL_CHECKS) || failed="$$failed scan-sim"; \
	$(MAKE) xprop-sim-netlist XPROP_NETLIST=$(FLOW_DIR)/7_eco.v CHECKS_DIR=$(FINAL_CHECKS) || failed="$$failed xprop-sim"; \
	$(MAKE) bstep-report || failed="$$failed bstep-report"; \
	$(MAKE) check-opens || failed="$$failed check-opens"; \
	$(MAKE) check-view-names || failed="$$failed check-view-names"; \
	$(MAKE) check-view-pins || failed="$$failed check-view-pins"; \
	$(MAKE) chip-read || failed="$$failed chip-read"; \
	$(SIGNOFF_TURN) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) timing-correlation || failed="$$failed timing-correlation"; \
	if $(MAKE) bstep bstep-src design_b.json; then \
		$(MAKE) views HANDOFF=$(BSTEP_STEM) || failed="$$failed views-b"; \
		$(MAKE) check-opens HANDOFF=$(BSTEP_STEM) || failed="$$failed check-opens-b"; \
		$(MAKE) check-view-names HANDOFF=$(BSTEP_STEM) || failed="$$failed check-view-names-b"; \
		$(MAKE) check-view-pins HANDOFF=$(BSTEP_STEM) || failed="$$failed check-view-pins-b"; \
		$(MAKE) chip-read HANDOFF=$(BSTEP_STEM) || failed="$$failed chip-read-b"; \
		$(MAKE) equiv-bstep || failed="$$failed equiv-bstep"; \
		$(MAKE) xor-check || failed="$$failed xor-check"; \
		$(MAKE) bstep-except-check || failed="$$failed bstep-except-check"; \
		$(MAKE) scan-sim SCAN_NETLIST=$(BSTEP_NETLIST_FINAL) SCAN_REPORT=$(FLOW_DIR)/scan_chains.txt \
			CHECKS_DIR=$(FINAL_CHECKS)_b || failed="$$failed scan-sim-b"; \
		$(MAKE) xprop-sim-netlist XPROP_NETLIST=$(BSTEP_NETLIST_FINAL) CHECKS_DIR=$(FINAL_CHECKS)_b \
			|| failed="$$failed xprop-sim-b"; \
		$(SIGNOFF_TURN) signoff run $(SIGNOFF_CONFIG_B) $(SIGNOFF_FLAGS) || failed="$$failed signoff-b"; \
	else \
		failed="$$failed bstep"; \
	fi; \
	if [ -n "$$failed" ]; then \
		mkdir -p $(SIGNOFF_LOGS); echo "$(LEVEL):$$failed" > $(SIGNOFF_LOGS)/signoff_$(LEVEL).failed; \
		echo "failed:$$failed"; exit 1; \
	fi
