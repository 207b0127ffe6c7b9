# Joint detector build
#
# make test      what CI runs on every landing (bench, flow through global placement, equivalence, early
#                sign-off, for the base and the compact derivative)
# make signoff   rebuild from a clean checkout to GDS and run the whole sign-off of all four levels
# LEVEL=compact  runs a layout target for the compact derivative (flow/levels.mk)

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

.PHONY: test signoff signoff-level signoff-shared signoff-function signoff-early unit test-compact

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

test: model-test unit signoff-function place-global equiv-placed signoff-early check-floorplan check-spares scan-sim xprop-sim \
	test-compact

# Four levels are rebuilt and judged in two chains side by side: the base and its B stepping, and
# the compact derivative and its B stepping. In each chain the level goes to GDS, its views and the
# project's own checks on the final layout, then sign-off; the B stepping's ECO on that layout, its
# views, equivalence, XOR, the own checks on its netlist, then sign-off. Every step runs, and the
# target fails at the end naming what failed in which chain. Each chain's output goes to its log.
FINAL_CHECKS  := $(LEVEL_BUILD)/checks_final
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := $(BUILD)/logs

# what both chains read, built once ahead of them. Each chain starts without this make's hand-off
# database and views folder (flow/views.mk exports them), so that it takes its own level's.
signoff-shared: $(NETLIST) $(KIT_DIR)/.done bstep-synth bstep-src design_b.json

signoff: signoff-shared
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/signoff_*.failed
	@pids=""; \
	for level in $(LEVELS); do \
		env -u HANDOFF -u VIEWS_DIR $(MAKE) LEVEL=$$level signoff-level > $(SIGNOFF_LOGS)/signoff_$$level.log 2>&1 & \
		pids="$$pids $$!"; \
		echo "chain $$level: $(SIGNOFF_LOGS)/signoff_$$level.log"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do \
		echo "== chain $$level"; grep -E '^(SIGNOFF [A-Z]+|failed)' $(SIGNOFF_LOGS)/signoff_$$level.log; \
	done; \
	failed=$$(cat $(SIGNOFF_LOGS)/signoff_*.failed 2>/dev/null); \
	if [ $$status -ne 0 ] || [ -n "$$failed" ]; then echo "failed: $${failed:-a chain stopped}"; exit 1; fi

BSTEP_NETLIST_FINAL = $(BSTEP_STEM).v

# The chains take turns at sign-off itself: one whole sign-off of this block peaks near 19 GB in
# its main process and 35 GB on the machine with a flow beside it, so two at once would not fit in
# 48 GB. Everything else in the chains runs side by side.
SIGNOFF_TURN := flock $(abspath $(SIGNOFF_LOGS))/signoff.lock

signoff-level: gds views clock-report timing-report
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) check-spares SPARES_DEF=$(FLOW_DIR)/7_eco.def || failed="$$failed check-spares"; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_DIR)/7_eco.v CHECKS_DIR=$(FINAL_CHECKS) || failed="$$failed scan-sim"; \
	$(MAKE) xprop-sim-netlist XPROP_NETLIST=$(FLOW_DIR)/7_eco.v CHECKS_DIR=$(FINAL_CHECKS) || failed="$$failed xprop-sim"; \
	$(MAKE) bstep-report || failed="$$failed bstep-report"; \
	$(MAKE) check-view-names || failed="$$failed check-view-names"; \
	$(SIGNOFF_TURN) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) timing-correlation || failed="$$failed timing-correlation"; \
	if $(MAKE) bstep bstep-src design_b.json; then \
		$(MAKE) views HANDOFF=$(BSTEP_STEM) || failed="$$failed views-b"; \
		$(MAKE) check-view-names HANDOFF=$(BSTEP_STEM) || failed="$$failed check-view-names-b"; \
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
