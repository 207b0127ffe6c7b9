# Joint detector build
#
# make test      what CI runs on every landing (bench, flow through global placement, equivalence, early sign-off)
# make signoff   rebuild from a clean checkout to GDS and run the whole sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := test

DESIGN   := joint_detector
BUILD    := build
THREADS  ?= 8

include tools/tools.mk
include flow/synth.mk
include flow/flow.mk
include flow/bstep.mk
include tb/bench.mk
include model/model.mk
include tests/checks.mk
include eco/bstep.mk

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: test signoff signoff-function signoff-early unit

# Unit tests of each group of units against the model's memory images
unit:
	$(MAKE) -C tests/unit/front
	$(MAKE) -C tests/unit/back
	$(MAKE) -C tests/unit/back lanes
	$(MAKE) -C tests/unit/periph

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

signoff-early: place-global
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_1_place_gp.def --out $(BUILD)/signoff/early

test: model-test unit signoff-function place-global equiv-placed signoff-early check-floorplan check-spares scan-sim xprop-sim

# Both revisions are rebuilt and judged: the base to GDS, its views and the project's own checks on
# the final layout, then sign-off; the B stepping's ECO on that layout, its views, equivalence, XOR
# and report, then sign-off. Every step runs, and the target fails at the end naming what failed.
FINAL_CHECKS     := $(BUILD)/checks_final
SIGNOFF_CONFIG_B := signoff/$(DESIGN)_b.toml
SIGNOFF_FLAGS    ?=

signoff: gds views clock-report timing-report
	@failed=""; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) check-spares SPARES_DEF=$(BUILD)/flow/7_eco.def || failed="$$failed check-spares"; \
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/flow/7_eco.v CHECKS_DIR=$(FINAL_CHECKS) || failed="$$failed scan-sim"; \
	$(MAKE) xprop-sim-netlist XPROP_NETLIST=$(BUILD)/flow/7_eco.v CHECKS_DIR=$(FINAL_CHECKS) || failed="$$failed xprop-sim"; \
	$(MAKE) bstep-report || failed="$$failed bstep-report"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) timing-correlation || failed="$$failed timing-correlation"; \
	if $(MAKE) bstep bstep-src design_b.json; then \
		$(MAKE) views HANDOFF=$(BUILD)/bstep/8_bstep || failed="$$failed views-b"; \
		$(MAKE) equiv-bstep || failed="$$failed equiv-bstep"; \
		$(MAKE) xor-check || failed="$$failed xor-check"; \
		$(MAKE) bstep-except-check || failed="$$failed bstep-except-check"; \
		signoff run $(SIGNOFF_CONFIG_B) $(SIGNOFF_FLAGS) || failed="$$failed signoff-b"; \
	else \
		failed="$$failed bstep"; \
	fi; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
