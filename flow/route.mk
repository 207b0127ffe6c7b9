# Clock tree, routing, final views and the timing ECO

# A simple assignment: the value is exported, and a sub-make for another level or folder must not
# take its caller's from the environment (the outline trials' first run clocked the base's placement
# that way). A value on the command line still wins.
PLACED_DB := $(FLOW_DIR)/3_place.odb
export PLACED_DB

# wire estimates, kohm/um and pF/um
export LAYER_RC := met1 8.93e-4 1.87e-4 met2 8.93e-4 1.72e-4 met3 1.57e-4 1.89e-4 met4 1.57e-4 1.67e-4

# make signoff's turn at a heavy step (detailed routing), empty elsewhere
HEAVY_TURN ?=

# clock tree
export CTS_ROOT_BUFFER      := sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS          ?= sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE     ?= 20
export CTS_CLUSTER_DIAMETER ?= 60
# Skew that the tree builder may spend on timing. This bound keeps the port registers
# within 2% of the period (267 ps) of the mean arrival.
export CTS_MAX_SKEW         := 0.25
# a bound on the slew at register clock pins, empty for the builder's own aim
export CTS_MAX_SINK_SLEW    ?=
export SCAN_EN_FANOUT       := 24
export SLEW_MARGIN          := 10
export CAP_MARGIN           := 10
export ROUTE_HOLD_MARGIN    := 0.08

# global route
export CLOCK_MIN_LAYER      := met3
export DIODE_CELL           := sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN       := 50
# Repair on global routes fixes only what misses. A hold margin just under zero stops the
# repair from padding ends that meet hold narrowly: at zero it put 3,675 hold buffers into the
# busiest gcells for 16 failing ends, at -0.001 ns 232. The timing ECO mends slews and what
# extraction shows.
export GRT_HOLD_MARGIN      := -0.001
export LAYER_ADJUSTMENTS    := met1 0.25 met2 0.2 met3 0.1 met4 0.1
export GRT_ITERATIONS       := 200
export GRT_SPREAD_ROUNDS    := 3
export GRT_SPREAD_REACH     := 7
# Overflowing gcell edges that detailed routing accepts from the global route. A few edges one or
# two tracks over the adjusted capacity still have physical tracks free (the router's GRT-9010), and
# their count moves with every new netlist: 3 to 25 on the layouts so far, the most on the compact
# derivative, and detailed routing finished each with no violation in 19 to 35 s. One limit serves
# every level, and the detailed route's violations and sign-off's DRC judge the result.
export GRT_OVERFLOW_LIMIT   ?= 30

# detailed route
export ROUTE_SEED           := 1
# Each decap master has a fill master of its width, which replaces it where its npc clashes
# with a neighbour.
export DECAP_CELLS := sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_4
export FILL_CELLS  := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 \
                      sky130_fd_sc_hd__fill_1
export DECAP_TWINS := sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__decap_4 \
                      sky130_fd_sc_hd__fill_4

# extraction
# The open extractor runs on the routed DEF with the kit's max, nom and min rules, as sign-off's
# extraction does. The router's own extraction read 5.6% more capacitance with the same rules (15%
# more on the median net) and 0.12 ns less setup slack on the worst path (run record on
# correlation), so it is not used.
RCX_DIR   := $(PDK_ROOT)/sky130A/libs.tech/openlane
EXTRACTOR ?= openroad
export RCX_RULES := slow $(RCX_DIR)/rules.openrcx.sky130A.max.calibre \
                    typ $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre \
                    fast $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# timing ECO
# The routed design is repaired only toward zero, so that the ECO touches few cells. A hold
# margin of 0.05 ns put 1,796 delay cells in for the ends below it. At zero the repair still pads
# ends that meet hold narrowly (495 of them, 271 cells), which a margin just under zero leaves out,
# as on the global routes.
# nets of the routed layout that its extraction finds open, routed again by the ECO
export ECO_OPENS = $(FLOW_DIR)/6_final.opens.txt
export ECO_SETUP_MARGIN := 0.0
export ECO_HOLD_MARGIN  := -0.001
# Sign-off's own extraction read 0.76 ns of slew on an SRAM data pin where the flow's read 0.63, so
# the ECO mends slews to 20% under the limit.
export ECO_SLEW_MARGIN  := 20
export ECO_DELAY_CELL   := sky130_fd_sc_hd__dlygate4sd3_1
export ECO_ANTENNA_BUFFER := sky130_fd_sc_hd__buf_16

# pictures and the antenna check, by the open tool, which reads the DEF
PICTURE_WIDTH   ?= 1600
ANTENNA_CHECKER ?= openroad
export PLATFORM_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export PLATFORM_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# hand-off views, from the database after the timing ECO
HANDOFF   := $(FLOW_DIR)/7_eco

.PHONY: cts route-global route final gds eco-timing clock-report clock-sinks doc-images timing-report

cts: $(FLOW_DIR)/4_cts.odb
route-global: $(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/congestion.png
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.antenna.rpt $(FLOW_DIR)/route.png
gds: $(FLOW_DIR)/6_final.gds $(HANDOFF).gds
eco-timing: $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.antenna.rpt

$(FLOW_DIR)/4_cts.odb: $(PLACED_DB) $(NPC_PAIRS) flow/4_cts.tcl flow/npc_spacing.tcl
	$(call run_stage,flow/4_cts.tcl,4_cts)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(NPC_PAIRS) flow/5_1_grt.tcl flow/npc_spacing.tcl
	$(call run_stage,flow/5_1_grt.tcl,5_1_grt)

$(NPC_PAIRS): flow/npc_pairs.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/npc_pairs.py --gds $(SC_DIR)/gds/sky130_fd_sc_hd.gds --out $@

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/5_1_grt.odb flow/congestion.py
	set -o pipefail; $(PYTHON_EXE) flow/congestion.py --def $(FLOW_DIR)/5_1_grt.def \
		--report $(FLOW_DIR)/5_1_congestion.rpt \
		--lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --png $@ --width $(PICTURE_WIDTH) \
		2>&1 | tee $(FLOW_LOGS)/congestion.log

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb flow/5_2_route.tcl flow/npc_spacing.tcl
	$(call run_stage,flow/5_2_route.tcl,5_2_route,$(HEAVY_TURN))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_route.odb flow/6_1_final.tcl
	$(call run_stage,flow/6_1_final.tcl,6_1_final)

# Antennas as the sign-off check counts them, on the routed DEF
$(FLOW_DIR)/%.antenna.rpt: $(FLOW_DIR)/%.odb flow/antenna_check.tcl
	set -o pipefail; ANTENNA_DEF=$(FLOW_DIR)/$*.def ANTENNA_REPORT=$@ $(ANTENNA_CHECKER) -no_splash -exit \
		flow/antenna_check.tcl 2>&1 | tee $(FLOW_LOGS)/$*_antenna.log

$(FLOW_DIR)/route.png: $(FLOW_DIR)/6_final.odb flow/6_2_picture.tcl
	set -o pipefail; QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=$(PICTURE_WIDTH) $(PICTURE) -no_splash -exit \
		flow/6_2_picture.tcl 2>&1 | tee $(FLOW_LOGS)/route_picture.log

$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.odb flow/gds.py
	set -o pipefail; $(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/$*.def --out $@ --top $(DESIGN) \
		--technology $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
		--gds $(SC_DIR)/gds/sky130_fd_sc_hd.gds \
		$(foreach sram,$(SRAMS),--gds $(SRAM_DIR)/gds/$(sram).gds) 2>&1 | tee $(FLOW_LOGS)/$*_gds.log

$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.slow.spef $(FLOW_DIR)/6_final.antenna.rpt \
		$(FLOW_DIR)/6_final.opens.txt $(NPC_PAIRS) flow/7_eco.tcl flow/npc_spacing.tcl
	$(call run_stage,flow/7_eco.tcl,7_eco)

# Nets that the routed layout's extraction finds open, which the timing ECO routes again. The list
# may hold nets; the hand-off's own list must be empty (check-opens).
$(FLOW_DIR)/6_final.opens.txt: $(FLOW_DIR)/6_final.slow.spef scripts/check_opens.py
	python3 scripts/check_opens.py $< --list $@ | tail -5; test -f $@

.PHONY: check-opens check-opens-bad
check-opens: $(HANDOFF).slow.spef scripts/check_opens.py
	python3 scripts/check_opens.py $(HANDOFF).slow.spef

# The slow extraction with one resistor of a two-pin net taken out must be refused.
check-opens-bad: $(HANDOFF).slow.spef scripts/check_opens.py
	@mkdir -p $(LEVEL_BUILD)/checks/opens_bad
	python3 scripts/check_opens.py $(HANDOFF).slow.spef --plant $(LEVEL_BUILD)/checks/opens_bad/cut.spef
	! python3 scripts/check_opens.py $(LEVEL_BUILD)/checks/opens_bad/cut.spef > $(LEVEL_BUILD)/checks/opens_bad/opens.log
	tail -3 $(LEVEL_BUILD)/checks/opens_bad/opens.log
	grep -q '^FAIL open net' $(LEVEL_BUILD)/checks/opens_bad/opens.log

# Parasitics at every corner, by the open extractor on the routed DEF
.PRECIOUS: %.slow.spef %.typ.spef %.fast.spef
%.slow.spef %.typ.spef %.fast.spef &: %.odb flow/extract.tcl
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; EXTRACT_DEF=$*.def EXTRACT_PREFIX=$* $(EXTRACTOR) -no_splash -exit -threads $(PNR_THREADS) \
		flow/extract.tcl 2>&1 | tee $(FLOW_LOGS)/$(notdir $*)_extract.log

# Worst slack of each check at every corner in each mode, with the open extractor's parasitics.
# Each corner is timed in a session of its own with its SPEF read ahead of the SDC, as sign-off
# does: the port budgets count from the register nearest the mean clock arrival, and with every
# corner loaded, or the SDC read on estimated wires, that register changed and typical setup read
# 79 ps and then 49 ps below sign-off's.
timing-report: $(FLOW_DIR)/7_eco.timing.func.rpt $(FLOW_DIR)/7_eco.timing.shift.rpt

%.timing.func.rpt %.timing.shift.rpt &: %.odb %.slow.spef flow/timing_report.tcl $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; for mode in func shift; do \
		echo "# mode $$mode, $(notdir $*), SDC $$mode.sdc" > $*.timing.$$mode.rpt; \
		for corner in slow typ fast; do \
			REPORT_DB=$* REPORT_FILE=$*.timing.$$mode.rpt SDC_FILE=$(CONSTRAINTS)/$$mode.sdc FLOW_CORNERS=$$corner \
				$(PNR) $(PNR_FLAGS) flow/timing_report.tcl 2>&1 | tee $(FLOW_LOGS)/$(notdir $*)_timing_$$mode.$$corner.log \
				|| { rm -f $*.timing.$$mode.rpt; exit 1; }; \
		done; \
	done

# The flow's figures against sign-off's on the same layout: hold within 10 ps and setup within
# 50 ps at every corner in both modes. The bad case moves one hold figure by 20 ps.
# SIGNOFF_REPORT is the level's sign-off report (flow/levels.mk).
TIMING_REPORTS  = $(FLOW_DIR)/7_eco.timing.func.rpt $(FLOW_DIR)/7_eco.timing.shift.rpt

.PHONY: timing-correlation timing-correlation-bad

timing-correlation: $(TIMING_REPORTS)
	python3 scripts/compare_timing.py --flow $(TIMING_REPORTS) --signoff $(SIGNOFF_REPORT)

timing-correlation-bad: $(TIMING_REPORTS)
	@mkdir -p $(LEVEL_BUILD)/checks/timing_bad
	awk '$$1 == "fast" && $$2 == "hold" {$$3 = sprintf("%.4f", $$3 + 0.020)} {print}' \
		$(FLOW_DIR)/7_eco.timing.func.rpt > $(LEVEL_BUILD)/checks/timing_bad/func.rpt
	! python3 scripts/compare_timing.py --flow $(LEVEL_BUILD)/checks/timing_bad/func.rpt \
		$(FLOW_DIR)/7_eco.timing.shift.rpt --signoff $(SIGNOFF_REPORT)

clock-report: $(HANDOFF).odb
	set -o pipefail; CLOCK_REPORT_DB=$(HANDOFF) $(PNR) $(PNR_FLAGS) scripts/clock_report.tcl 2>&1 \
		| tee $(FLOW_LOGS)/clock_report.log

# The latest and earliest sinks of clk at ss, and the leaf net of each, for tracing the skew
clock-sinks: $(HANDOFF).odb
	set -o pipefail; CLOCK_REPORT_DB=$(HANDOFF) $(PNR) $(PNR_FLAGS) scripts/clock_sinks.tcl 2>&1 \
		| tee $(FLOW_LOGS)/clock_sinks.log

# Pictures for the README and the run records, reduced from the last run's own. They are
# committed, so each document that shows one names the commit of the run that drew it. Another
# level's pictures carry its suffix.
DOC_IMAGES := doc/images

doc-images: $(FLOW_DIR)/route.png $(FLOW_DIR)/congestion.png $(FLOW_DIR)/3_place.odb
	@mkdir -p $(DOC_IMAGES)
	convert $(FLOW_DIR)/route.png -resize 900x -colors 64 $(DOC_IMAGES)/layout$(LEVEL_SUFFIX).png
	convert $(FLOW_DIR)/congestion.png -colors 32 $(DOC_IMAGES)/congestion_first_route$(LEVEL_SUFFIX).png
	convert $(FLOW_DIR)/3_place_units.png -colors 64 $(DOC_IMAGES)/placement_units$(LEVEL_SUFFIX).png

# Setup endpoints by path class at the slow corner: by default release 1.0's routed base with
# sign-off's extraction, timed against the 90 MHz grade's constraints. A placed database times on
# the placement estimate (PATH_CLASS_SPEF empty).
PATH_CLASS_DB    ?= $(BUILD)/flow/7_eco
PATH_CLASS_SPEF  ?= $(BUILD)/signoff/joint_detector/parasitics/ss_100C_1v60.spef
PATH_CLASS_SDC   ?= constraints/fast/func.sdc
PATH_CLASS_SLACK ?= 0
PATH_CLASS_DIR   ?= $(BUILD)/path_classes/$(notdir $(PATH_CLASS_DB))
.PHONY: path-classes

path-classes: $(PATH_CLASS_DB).odb scripts/path_classes.tcl scripts/path_classes.py
	@mkdir -p $(PATH_CLASS_DIR)
	set -o pipefail; PC_DB=$(PATH_CLASS_DB).odb PC_SPEF=$(PATH_CLASS_SPEF) PC_SDC=$(PATH_CLASS_SDC) \
		PC_SLACK=$(PATH_CLASS_SLACK) PC_OUT=$(PATH_CLASS_DIR)/endpoints.tsv PC_FLOOR=$(PATH_CLASS_DIR)/floor.tsv \
		$(PNR) $(PNR_FLAGS) scripts/path_classes.tcl 2>&1 | tee $(PATH_CLASS_DIR)/path_classes.log
	set -o pipefail; python3 scripts/path_classes.py $(PATH_CLASS_DIR)/endpoints.tsv \
		--floor $(PATH_CLASS_DIR)/floor.tsv | tee $(PATH_CLASS_DIR)/table.txt
