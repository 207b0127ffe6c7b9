# Layout stages: floorplan, power grid, global placement, placement with timing repair

include flow/config.mk

PNR       ?= openroad
PNR_FLAGS ?= -no_splash -exit -threads 8
PICTURE   ?= openroad

FLOW_LOGS := $(FLOW_DIR)/logs

# Run one stage script, keep its log, and fail on any constraint that matched nothing.
# A failed check removes the stage's database, so the next run repeats the stage. A third argument
# goes ahead of the command (make signoff's turn at a heavy step).
define run_stage
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(3) $(PNR) $(PNR_FLAGS) $(1) 2>&1 | tee $(FLOW_LOGS)/$(2).log
	@! grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)' $(FLOW_LOGS)/$(2).log \
		|| { rm -f $@; exit 1; }
endef

.PHONY: floorplan pdn place-global place picture check-floorplan check-floorplan-bad check-floorplan-compact-bad \
	check-floorplan-fast-bad equiv-placed

floorplan: $(FLOW_DIR)/2_1_floorplan.odb
pdn: $(FLOW_DIR)/2_2_pdn.odb
place-global: $(FLOW_DIR)/3_1_place_gp.def
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/2_1_floorplan.odb: $(NETLIST) $(SDC_FILE) $(KIT_DIR)/.done flow/2_1_floorplan.tcl \
		flow/floorplan.py flow/scan_swap.tcl flow/load.tcl flow/checks.tcl flow/netlist.tcl flow/config.mk \
		$(filter flow/compact.mk flow/fast.mk,flow/$(LEVEL).mk) $(PIN_MAP)
	$(call run_stage,flow/2_1_floorplan.tcl,2_1_floorplan)

$(FLOW_DIR)/2_2_pdn.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/2_2_pdn.tcl
	$(call run_stage,flow/2_2_pdn.tcl,2_2_pdn)

$(FLOW_DIR)/3_1_place_gp.def: $(FLOW_DIR)/2_2_pdn.odb flow/3_1_place_gp.tcl flow/scan_stitch.tcl flow/spares.tcl
	$(call run_stage,flow/3_1_place_gp.tcl,3_1_place_gp)

# The pictures come from the open tool, which cannot read the router's database, and
# from the DEF by unit.
define draw_pictures
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$(abspath $(FLOW_DIR))/3_place.png PICTURE_WIDTH=1600 \
	QT_QPA_PLATFORM=offscreen $(PICTURE) -no_splash -exit flow/picture.tcl 2>&1 | tee $(FLOW_LOGS)/picture.log
	python3 flow/unit_map.py --def $(FLOW_DIR)/3_place.def --png $(FLOW_DIR)/3_place_units.png
endef

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_1_place_gp.def $(NPC_PAIRS) flow/3_place.tcl flow/npc_spacing.tcl \
		flow/reset_tree.tcl
	$(call run_stage,flow/3_place.tcl,3_place)
	$(draw_pictures)

picture: $(FLOW_DIR)/3_place.odb
	$(draw_pictures)

check-floorplan: $(FLOW_DIR)/3_1_place_gp.def
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_1_place_gp.def --plan $(FLOW_DIR)/floorplan.json \
		--config flow/config.mk --set $(FLOORPLAN_SET)

# The bad case must be refused, so this target passes only when the check fails.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def \
		--plan tests/cases/floorplan_bad/floorplan.json --config flow/config.mk --set base

# The compact set's bounds must refuse the base's placed layout: its outline is over the area
# bound and is not the derivative's.
check-floorplan-compact-bad:
	$(MAKE) LEVEL=base place-global
	@mkdir -p $(BUILD)/checks
	! python3 scripts/check_floorplan.py --def $(BUILD)/flow/3_1_place_gp.def --plan $(BUILD)/flow/floorplan.json \
		--config flow/config.mk --set compact > $(BUILD)/checks/floorplan_compact_bad.log
	cat $(BUILD)/checks/floorplan_compact_bad.log
	grep -q '^FAIL  die area at most 5300000 um2' $(BUILD)/checks/floorplan_compact_bad.log
	grep -q "^FAIL  outline is the set's" $(BUILD)/checks/floorplan_compact_bad.log

# The grade's set must refuse the derivative's placed layout, whose outline is not the base's.
check-floorplan-fast-bad:
	$(MAKE) LEVEL=compact place-global
	@mkdir -p $(BUILD)/checks
	! python3 scripts/check_floorplan.py --def $(BUILD)/compact/flow/3_1_place_gp.def \
		--plan $(BUILD)/compact/flow/floorplan.json --config flow/config.mk --set fast \
		> $(BUILD)/checks/floorplan_fast_bad.log
	cat $(BUILD)/checks/floorplan_fast_bad.log
	grep -q "^FAIL  outline is the set's" $(BUILD)/checks/floorplan_fast_bad.log

equiv-placed: $(FLOW_DIR)/3_1_place_gp.def
	$(MAKE) equiv NETLIST_UNDER_TEST=$(FLOW_DIR)/3_1_place_gp.v

-include flow/route.mk
-include flow/views.mk
-include flow/trials.mk
