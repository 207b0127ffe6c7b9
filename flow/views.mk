# Hand-off views of a finished layout, and the B stepping's report on it

# The base revision hands off the timing ECO's database. Another stage prefix (HANDOFF=...) gets
# a views folder of its own beside the base's. The folder always follows HANDOFF: it is exported, so
# a conditional assignment would let a sub-make take its caller's folder (make signoff's B stepping
# views once overwrote the base's that way).
BASE_HANDOFF := $(FLOW_DIR)/7_eco
HANDOFF      := $(BASE_HANDOFF)
VIEWS_DIR    := $(FLOW_DIR)/views$(if $(filter-out $(BASE_HANDOFF),$(HANDOFF)),_$(notdir $(HANDOFF)))
VIEWS_WORK   := $(VIEWS_DIR)/work
export HANDOFF VIEWS_DIR

# corners
export TYP_LIBS ?= $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
RCX_TYPICAL     := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
VIEW_MODES      := func shift
SHIFT_CORNERS   := ss_100C_1v60 ff_n40C_1v95

# The views carry the level's cell name (VIEW_NAME, flow/levels.mk): the base's are the flow's own
# files, and another level's are copies with the top cell, LEF macro, netlist module and SPEF design
# renamed, and timing models written under that name. The shift models come last, so that the
# manifest of a released folder keeps its lines and gains theirs below.
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(VIEW_NAME), .gds .lef .v .pg.v .max.spef .nom.spef .min.spef \
	__ss_100C_1v60.lib __tt_025C_1v80.lib __ff_n40C_1v95.lib $(foreach mode,$(VIEW_MODES),.$(mode).sdc) \
	$(foreach corner,$(SHIFT_CORNERS),__shift__$(corner).lib))

.PHONY: views bstep-report bstep-report-bad

views: $(VIEWS_DIR)/manifest.txt

$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES)
	cd $(VIEWS_DIR) && for file in $(notdir $(VIEW_FILES)); do \
		printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) $$file; \
	done > $(notdir $@)
	cat $@

# Each view is written in a session of its own, so that no other corner's delays leak into a model.
define run_view
	@mkdir -p $(VIEWS_DIR)/logs
	set -o pipefail; VIEW_DB=$(HANDOFF) VIEW_CELL=$(VIEW_NAME) $(2) $(PNR) $(PNR_FLAGS) flow/6_3_views.tcl 2>&1 \
		| tee $(VIEWS_DIR)/logs/$(1).log
endef

# Copy a flow file into the views under the level's cell name: a plain copy for the base, and a
# renamed copy otherwise.
define view_copy
	@mkdir -p $(VIEWS_DIR)
	$(if $(filter $(DESIGN),$(VIEW_NAME)),cp $(1) $(2),$(PYTHON_EXE) scripts/rename_view.py --from $(DESIGN) \
		--to $(VIEW_NAME) --in $(1) --out $(2))
endef

# layout, netlists and extracted parasitics
$(VIEWS_DIR)/$(VIEW_NAME).gds: $(HANDOFF).gds
	$(call view_copy,$<,$@)

$(VIEWS_DIR)/$(VIEW_NAME).v: $(HANDOFF).v
	$(call view_copy,$<,$@)

$(VIEWS_DIR)/$(VIEW_NAME).pg.v: $(HANDOFF).pg.v
	$(call view_copy,$<,$@)

$(VIEWS_DIR)/$(VIEW_NAME).max.spef: $(HANDOFF).slow.spef
	$(call view_copy,$<,$@)

$(VIEWS_DIR)/$(VIEW_NAME).min.spef: $(HANDOFF).fast.spef
	$(call view_copy,$<,$@)

# A flow that extracts the typical corner itself (a typ entry in RCX_RULES) hands it over like the
# others. Otherwise it is extracted here, by the same router extraction as the slow and fast ones.
ifneq ($(filter typ,$(RCX_RULES)),)
$(VIEWS_DIR)/$(VIEW_NAME).nom.spef: $(HANDOFF).typ.spef
	$(call view_copy,$<,$@)
else
$(VIEWS_DIR)/$(VIEW_NAME).nom.spef: $(HANDOFF).odb flow/6_3_views.tcl
	$(call run_view,extract_nom,VIEW_STEP=extract VIEW_RULES=$(RCX_TYPICAL) VIEW_OUT=$@)
endif

$(VIEWS_DIR)/$(VIEW_NAME).lef: $(HANDOFF).odb flow/6_3_views.tcl
	$(call run_view,abstract,VIEW_STEP=abstract VIEW_OUT=$@)

# Each mode's constraints as the slow corner resolves them, with the reference pins of the port
# budgets written out, so that they stand without the sign-off helper.
$(VIEWS_DIR)/$(VIEW_NAME).%.sdc: $(CONSTRAINTS)/%.sdc $(HANDOFF).odb $(VIEWS_DIR)/$(VIEW_NAME).max.spef \
		flow/6_3_views.tcl
	$(call run_view,sdc_$*,VIEW_STEP=sdc VIEW_LIBS="$(SLOW_LIBS)" VIEW_SDC=$< \
		VIEW_SPEF=$(VIEWS_DIR)/$(VIEW_NAME).max.spef VIEW_OUT=$@)

# timing models of the functional mode
$(VIEWS_WORK)/model.sdc: $(CONSTRAINTS)/func.sdc
	@mkdir -p $(VIEWS_WORK)
	sed '/set_driving_cell/d' $< > $@

MODEL_INPUTS := $(HANDOFF).odb $(VIEWS_WORK)/model.sdc flow/6_3_views.tcl

$(VIEWS_DIR)/$(VIEW_NAME)__ss_100C_1v60.lib: $(MODEL_INPUTS) $(VIEWS_DIR)/$(VIEW_NAME).max.spef
	$(call run_view,model_ss_100C_1v60,VIEW_STEP=model VIEW_LIBRARY=ss_100C_1v60 VIEW_LIBS="$(SLOW_LIBS)" \
		VIEW_SDC=$(VIEWS_WORK)/model.sdc VIEW_SPEF=$(VIEWS_DIR)/$(VIEW_NAME).max.spef VIEW_OUT=$@)

$(VIEWS_DIR)/$(VIEW_NAME)__tt_025C_1v80.lib: $(MODEL_INPUTS) $(VIEWS_DIR)/$(VIEW_NAME).nom.spef
	$(call run_view,model_tt_025C_1v80,VIEW_STEP=model VIEW_LIBRARY=tt_025C_1v80 VIEW_LIBS="$(TYP_LIBS)" \
		VIEW_SDC=$(VIEWS_WORK)/model.sdc VIEW_SPEF=$(VIEWS_DIR)/$(VIEW_NAME).nom.spef VIEW_OUT=$@)

$(VIEWS_DIR)/$(VIEW_NAME)__ff_n40C_1v95.lib: $(MODEL_INPUTS) $(VIEWS_DIR)/$(VIEW_NAME).min.spef
	$(call run_view,model_ff_n40C_1v95,VIEW_STEP=model VIEW_LIBRARY=ff_n40C_1v95 VIEW_LIBS="$(FAST_LIBS)" \
		VIEW_SDC=$(VIEWS_WORK)/model.sdc VIEW_SPEF=$(VIEWS_DIR)/$(VIEW_NAME).min.spef VIEW_OUT=$@)

# timing models of the scan shift mode
# Their logs are named so that they sort after the functional models' logs, which the integration
# figures pick by corner alone.
# scan_en is left free here, as the flow's own constraints leave it, so that the models carry its
# setup and hold checks at the scan flops and a chip can time its scan enable tree into the block.
# scan_mode stays held, since the tester keeps it high for the whole test.
$(VIEWS_WORK)/model_shift.sdc: $(CONSTRAINTS)/shift.sdc
	@mkdir -p $(VIEWS_WORK)
	sed '/set_driving_cell/d; /^set_case_analysis 1 \[get_ports scan_en\]$$/d' $< > $@
	! grep -q 'get_ports scan_en\]$$' $@

SHIFT_MODEL_INPUTS := $(HANDOFF).odb $(VIEWS_WORK)/model_shift.sdc flow/6_3_views.tcl

$(VIEWS_DIR)/$(VIEW_NAME)__shift__ss_100C_1v60.lib: $(SHIFT_MODEL_INPUTS) $(VIEWS_DIR)/$(VIEW_NAME).max.spef
	$(call run_view,shift_model_ss_100C_1v60,VIEW_STEP=model VIEW_LIBRARY=shift_ss_100C_1v60 \
		VIEW_LIBS="$(SLOW_LIBS)" VIEW_SDC=$(VIEWS_WORK)/model_shift.sdc \
		VIEW_SPEF=$(VIEWS_DIR)/$(VIEW_NAME).max.spef VIEW_OUT=$@)

$(VIEWS_DIR)/$(VIEW_NAME)__shift__ff_n40C_1v95.lib: $(SHIFT_MODEL_INPUTS) $(VIEWS_DIR)/$(VIEW_NAME).min.spef
	$(call run_view,shift_model_ff_n40C_1v95,VIEW_STEP=model VIEW_LIBRARY=shift_ff_n40C_1v95 \
		VIEW_LIBS="$(FAST_LIBS)" VIEW_SDC=$(VIEWS_WORK)/model_shift.sdc \
		VIEW_SPEF=$(VIEWS_DIR)/$(VIEW_NAME).min.spef VIEW_OUT=$@)

# Each view names the block by the level's cell name. The bad cases are the folder with its LEF
# macro given another name, with only the LEF's FOREIGN cell given another name, with the slow shift
# model's cell given another name, and with the fast shift model's library named like a functional
# one; each must be refused for that view alone.
VIEW_NAMES_BAD := $(VIEWS_DIR)_names_bad
VIEW_NAMES_BAD_EDITS := '.lef s/^\(MACRO\|END\) $(VIEW_NAME)$$/\1 $(VIEW_NAME)_other/' \
	'.lef s/^\(  FOREIGN\) $(VIEW_NAME) /\1 $(VIEW_NAME)_other /' \
	'__shift__ss_100C_1v60.lib s/^\(  cell ("\)$(VIEW_NAME)")/\1$(VIEW_NAME)_other")/' \
	'__shift__ff_n40C_1v95.lib s/^library ($(VIEW_NAME)_shift_/library ($(VIEW_NAME)_/'

.PHONY: check-view-names check-view-names-bad

check-view-names: $(VIEWS_DIR)/manifest.txt
	set -o pipefail; $(PYTHON_EXE) scripts/check_view_names.py --views $(VIEWS_DIR) --name $(VIEW_NAME) \
		| tee $(VIEWS_DIR)/names.log

check-view-names-bad: $(VIEWS_DIR)/manifest.txt
	rm -rf $(VIEW_NAMES_BAD) && mkdir -p $(VIEW_NAMES_BAD)
	for file in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEW_NAMES_BAD)/$$file; done
	for bad in $(VIEW_NAMES_BAD_EDITS); do \
		view=$(VIEW_NAME)$${bad%% *}; edit=$${bad#* }; \
		rm -f $(VIEW_NAMES_BAD)/$$view; \
		sed "$$edit" $(VIEWS_DIR)/$$view > $(VIEW_NAMES_BAD)/$$view || exit 1; \
		! cmp -s $(VIEWS_DIR)/$$view $(VIEW_NAMES_BAD)/$$view || exit 1; \
		! $(PYTHON_EXE) scripts/check_view_names.py --views $(VIEW_NAMES_BAD) --name $(VIEW_NAME) \
			> $(VIEW_NAMES_BAD)/names.log || exit 1; \
		cat $(VIEW_NAMES_BAD)/names.log; \
		grep -q "^FAIL $$view: names" $(VIEW_NAMES_BAD)/names.log || exit 1; \
		test $$(grep -c '^FAIL' $(VIEW_NAMES_BAD)/names.log) -eq 1 || exit 1; \
		echo "refused as expected: $$view, $$edit"; \
		rm $(VIEW_NAMES_BAD)/$$view; ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEW_NAMES_BAD)/$$view; \
	done

# B stepping report
# Setup on the paths that the pivot floor and the FLOOR flag touch must keep 3 ns at the slow
# corner, and spare groups must stand ready at both. Every part runs even when one misses, and
# the target fails at the end if any part did not pass.
BSTEP_REPORT_DIR     ?= $(FLOW_DIR)/bstep_report
BSTEP_REPORT         ?= $(FLOW_DIR)/bstep_report.txt
BSTEP_REPORT_BAR     ?= 3.0
BSTEP_REPORT_NETLIST ?= $(HANDOFF).v
BSTEP_REPORT_PARTS   := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 spares netlist
BSTEP_REPORT_ENV      = BSTEP_DB=$(HANDOFF) BSTEP_SDC=$(CONSTRAINTS)/func.sdc BSTEP_SETUP_CORNER=ss_100C_1v60 \
	BSTEP_SETUP_BAR=$(BSTEP_REPORT_BAR) BSTEP_SPARE_REACH=50 BSTEP_TABLE_GROUPS=3 BSTEP_FLAG_GROUPS=2

# A part that stops leaves no result line, which the summary reads as a miss.
define bstep_report_part
	@mkdir -p $(dir $(1))
	@rm -f $(1).txt
	-$(BSTEP_REPORT_ENV) BSTEP_OUT=$(1).txt $(2) $(PNR) $(PNR_FLAGS) scripts/bstep_report.tcl > $(1).log 2>&1
endef

define bstep_report_summary
	@for part in $(2); do \
		cat $(1)/$$part.txt 2>/dev/null; \
		grep -q '^result: ' $(1)/$$part.txt 2>/dev/null \
			|| echo "$$part: stopped before its result, see $(1)/$$part.log"; \
		echo; \
	done > $(3)
	@cat $(3)
	@failed=""; \
	for part in $(2); do \
		grep -qx 'result: pass' $(1)/$$part.txt 2>/dev/null || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "bstep report: missed or did not run:$$failed"; exit 1; fi
endef

BSTEP_REPORT_INPUTS := $(HANDOFF).odb $(HANDOFF).slow.spef $(HANDOFF).fast.spef \
	$(VIEWS_DIR)/$(VIEW_NAME).nom.spef $(BSTEP_REPORT_NETLIST) scripts/bstep_report.tcl $(CONSTRAINTS)/func.sdc

bstep-report: $(BSTEP_REPORT_INPUTS)
	$(call bstep_report_part,$(BSTEP_REPORT_DIR)/ss_100C_1v60,BSTEP_PART=timing BSTEP_CORNER=ss_100C_1v60 \
		BSTEP_LIBS="$(SLOW_LIBS)" BSTEP_SPEF=$(HANDOFF).slow.spef)
	$(call bstep_report_part,$(BSTEP_REPORT_DIR)/tt_025C_1v80,BSTEP_PART=timing BSTEP_CORNER=tt_025C_1v80 \
		BSTEP_LIBS="$(TYP_LIBS)" BSTEP_SPEF=$(VIEWS_DIR)/$(VIEW_NAME).nom.spef)
	$(call bstep_report_part,$(BSTEP_REPORT_DIR)/ff_n40C_1v95,BSTEP_PART=timing BSTEP_CORNER=ff_n40C_1v95 \
		BSTEP_LIBS="$(FAST_LIBS)" BSTEP_SPEF=$(HANDOFF).fast.spef)
	$(call bstep_report_part,$(BSTEP_REPORT_DIR)/spares,BSTEP_PART=spares)
	$(call bstep_report_part,$(BSTEP_REPORT_DIR)/netlist,BSTEP_PART=netlist BSTEP_LIBS="$(SLOW_LIBS)" \
		BSTEP_NETLIST=$(BSTEP_REPORT_NETLIST))
	$(call bstep_report_summary,$(BSTEP_REPORT_DIR),$(BSTEP_REPORT_PARTS),$(BSTEP_REPORT))

# Two bad inputs, each of which must be refused for its own reason: the final netlist without the
# IRQ_STATUS bit 3 flop, and a setup bar of 20 ns, which no path of a 13.333 ns clock keeps.
BSTEP_REPORT_BAD := $(FLOW_DIR)/bstep_report_bad

bstep-report-bad: $(BSTEP_REPORT_INPUTS)
	@mkdir -p $(BSTEP_REPORT_BAD)
	awk '/^ sky130_fd_sc_hd__[a-z0-9_]+ \\u_regs\.irq_status\[3\]\$$/ {skip = 1} !skip {print} \
		skip && /\);$$/ {skip = 0}' $(BSTEP_REPORT_NETLIST) > $(BSTEP_REPORT_BAD)/$(DESIGN).v
	! grep -q 'u_regs\.irq_status\[3\]\$$' $(BSTEP_REPORT_BAD)/$(DESIGN).v
	$(call bstep_report_part,$(BSTEP_REPORT_BAD)/netlist,BSTEP_PART=netlist BSTEP_LIBS="$(SLOW_LIBS)" \
		BSTEP_NETLIST=$(BSTEP_REPORT_BAD)/$(DESIGN).v)
	$(call bstep_report_part,$(BSTEP_REPORT_BAD)/ss_100C_1v60,BSTEP_PART=timing BSTEP_CORNER=ss_100C_1v60 \
		BSTEP_LIBS="$(SLOW_LIBS)" BSTEP_SPEF=$(HANDOFF).slow.spef BSTEP_SETUP_BAR=20.0)
	for part in netlist ss_100C_1v60; do \
		grep -q '^result: miss' $(BSTEP_REPORT_BAD)/$$part.txt || exit 1; \
	done
	grep -q 'MISS 0 registers named u_regs.irq_status\[3\]' $(BSTEP_REPORT_BAD)/netlist.txt
	grep -q 'MISS scaled pivot to table stage: setup .* under the bar of 20.000 ns' \
		$(BSTEP_REPORT_BAD)/ss_100C_1v60.txt
	@echo "bstep report: both bad inputs refused"

# The figures that the integration notes quote, each printed with the file that it came from:
# abstract, DEF, views, scan chains, the clock report and a sign-off report of the same layout.
INTEGRATION_FIGURES := $(VIEWS_DIR)/integration_figures.txt
.PHONY: integration-figures
integration-figures: $(VIEWS_DIR)/manifest.txt
	$(MAKE) clock-report
	set -o pipefail; python3 scripts/integration_figures.py --lef $(VIEWS_DIR)/$(VIEW_NAME).lef \
		--def $(HANDOFF).def --views $(VIEWS_DIR) --chains $(FLOW_DIR)/scan_chains.txt \
		--tech-lef $(TECH_LEF) --clock-log $(FLOW_LOGS)/clock_report.log --signoff $(SIGNOFF_REPORT) \
		--name $(VIEW_NAME) \
		| tee $(INTEGRATION_FIGURES)

# Pin lists: the LEF, the five timing models and both netlists give the same pins. The bad cases
# are the folder with one model pin renamed, with one netlist port turned to an output, and without
# the fast shift model; each must be refused for that view alone.
VIEW_PINS_BAD := $(VIEWS_DIR)_pins_bad
.PHONY: check-view-pins check-view-pins-bad

check-view-pins: $(VIEWS_DIR)/manifest.txt
	set -o pipefail; python3 scripts/check_view_pins.py --views $(VIEWS_DIR) --name $(VIEW_NAME) \
		| tee $(VIEWS_DIR)/pins.log

check-view-pins-bad: $(VIEWS_DIR)/manifest.txt
	rm -rf $(VIEW_PINS_BAD) && mkdir -p $(VIEW_PINS_BAD)
	for file in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEW_PINS_BAD)/$$file; done
	for bad in '__ss_100C_1v60.lib s/^    pin("apb_penable") {/    pin("apb_penablx") {/' \
			'.v s/^ input apb_pwrite;/ output apb_pwrite;/'; do \
		view=$(VIEW_NAME)$${bad%% *}; edit=$${bad#* }; \
		rm -f $(VIEW_PINS_BAD)/$$view; \
		sed "$$edit" $(VIEWS_DIR)/$$view > $(VIEW_PINS_BAD)/$$view || exit 1; \
		! cmp -s $(VIEWS_DIR)/$$view $(VIEW_PINS_BAD)/$$view || exit 1; \
		! python3 scripts/check_view_pins.py --views $(VIEW_PINS_BAD) --name $(VIEW_NAME) \
			> $(VIEW_PINS_BAD)/pins.log || exit 1; \
		cat $(VIEW_PINS_BAD)/pins.log; \
		grep -q "^FAIL $$view: " $(VIEW_PINS_BAD)/pins.log || exit 1; \
		test $$(grep -c '^FAIL' $(VIEW_PINS_BAD)/pins.log) -eq 1 || exit 1; \
		echo "refused as expected: $$view, $$edit"; \
		rm $(VIEW_PINS_BAD)/$$view; ln -s $(abspath $(VIEWS_DIR))/$$view $(VIEW_PINS_BAD)/$$view; \
	done
	rm $(VIEW_PINS_BAD)/$(VIEW_NAME)__shift__ff_n40C_1v95.lib
	! python3 scripts/check_view_pins.py --views $(VIEW_PINS_BAD) --name $(VIEW_NAME) > $(VIEW_PINS_BAD)/pins.log
	cat $(VIEW_PINS_BAD)/pins.log
	grep -q '^FAIL $(VIEW_NAME)__shift__ff_n40C_1v95.lib: missing' $(VIEW_PINS_BAD)/pins.log
	test $$(grep -c '^FAIL' $(VIEW_PINS_BAD)/pins.log) -eq 1
	@echo "refused as expected: $(VIEW_NAME)__shift__ff_n40C_1v95.lib missing"

# Abstract against the base's: a grade that stands in for the base keeps its outline, pins, supply
# pins and met5 straps, and may differ only in its name and in the obstructions below met5. The
# check reads the views folder as it stands and builds nothing, so make views comes first. The bad
# case is the level's own LEF with one pin moved by 0.46 um, held to the level's own LEF so that
# the move is the only difference at any level; it must be refused for that pin alone.
VIEW_LEF_REFERENCE ?= $(BUILD)/flow/views/$(DESIGN).lef
VIEW_LEF_BAD       := $(VIEWS_DIR)_lef_bad
VIEW_LEF_BAD_PIN   := apb_pwrite
.PHONY: check-view-lef check-view-lef-bad

check-view-lef: scripts/check_view_lef.py
	set -o pipefail; python3 scripts/check_view_lef.py --lef $(VIEWS_DIR)/$(VIEW_NAME).lef \
		--reference $(VIEW_LEF_REFERENCE) | tee $(VIEWS_DIR)/lef.log

check-view-lef-bad: scripts/check_view_lef.py
	rm -rf $(VIEW_LEF_BAD) && mkdir -p $(VIEW_LEF_BAD)
	awk -v pin=$(VIEW_LEF_BAD_PIN) -v move=0.46 '$$0 == "  PIN " pin {inside = 1} \
		inside && $$1 == "RECT" && !moved {$$0 = sprintf("        RECT  %.3f %s %.3f %s ;", $$2 + move, $$3, \
		$$4 + move, $$5); moved = 1} $$0 == "  END " pin {inside = 0} {print}' \
		$(VIEWS_DIR)/$(VIEW_NAME).lef > $(VIEW_LEF_BAD)/$(VIEW_NAME).lef
	! cmp -s $(VIEWS_DIR)/$(VIEW_NAME).lef $(VIEW_LEF_BAD)/$(VIEW_NAME).lef
	! python3 scripts/check_view_lef.py --lef $(VIEW_LEF_BAD)/$(VIEW_NAME).lef \
		--reference $(VIEWS_DIR)/$(VIEW_NAME).lef > $(VIEW_LEF_BAD)/lef.log
	cat $(VIEW_LEF_BAD)/lef.log
	grep -q '^FAIL signal pins: 1 of [0-9]* pins differ: $(VIEW_LEF_BAD_PIN) shapes' $(VIEW_LEF_BAD)/lef.log
	test $$(grep -c '^FAIL' $(VIEW_LEF_BAD)/lef.log) -eq 1
	@echo "view lef: $(VIEW_LEF_BAD_PIN) moved by 0.46 um refused as expected"

# Chip-level read: a top with CHIP_COUNT instances of the block, placed in one column from the
# abstract and timed through one model a session (flow/chip_read.tcl): the functional mode at each
# corner, and the shift mode at ss and ff. The bad cases are the abstract with its macro class
# turned to CORE, and the slow shift model with its cell given another name; each must be refused.
CHIP_READ_DIR := $(VIEWS_DIR)_chip_read
CHIP_COUNT    ?= 3
CHIP_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHIP_READS    := $(addprefix func_,$(CHIP_CORNERS)) $(addprefix shift_,$(SHIFT_CORNERS))
.PHONY: chip-read chip-read-bad

# $(1) folder, $(2) LEF, $(3) mode, $(4) corner, $(5) model
define chip_read_corner
	-CHIP_CELL=$(VIEW_NAME) CHIP_COUNT=$(CHIP_COUNT) CHIP_LEF=$(2) CHIP_TOP=$(1)/top.v CHIP_MODE=$(3) \
		CHIP_CLK_PERIOD=$(CLK_PERIOD) \
		CHIP_LIBS="$(SC_DIR)/lib/sky130_fd_sc_hd__$(4).lib $(5)" \
		$(PNR) $(PNR_FLAGS) flow/chip_read.tcl > $(1)/$(3)_$(4).log 2>&1
	@grep -E '^(model|block|die|placed|timing|scan|FAIL|result):' $(1)/$(3)_$(4).log | sed 's/^/$(3) $(4) /'
endef

chip-read: $(VIEWS_DIR)/manifest.txt scripts/chip_top.py flow/chip_read.tcl
	rm -rf $(CHIP_READ_DIR) && mkdir -p $(CHIP_READ_DIR)
	python3 scripts/chip_top.py --lef $(VIEWS_DIR)/$(VIEW_NAME).lef --cell $(VIEW_NAME) --count $(CHIP_COUNT) \
		--out $(CHIP_READ_DIR)/top.v
	$(call chip_read_corner,$(CHIP_READ_DIR),$(VIEWS_DIR)/$(VIEW_NAME).lef,func,ss_100C_1v60,\
		$(VIEWS_DIR)/$(VIEW_NAME)__ss_100C_1v60.lib)
	$(call chip_read_corner,$(CHIP_READ_DIR),$(VIEWS_DIR)/$(VIEW_NAME).lef,func,tt_025C_1v80,\
		$(VIEWS_DIR)/$(VIEW_NAME)__tt_025C_1v80.lib)
	$(call chip_read_corner,$(CHIP_READ_DIR),$(VIEWS_DIR)/$(VIEW_NAME).lef,func,ff_n40C_1v95,\
		$(VIEWS_DIR)/$(VIEW_NAME)__ff_n40C_1v95.lib)
	$(call chip_read_corner,$(CHIP_READ_DIR),$(VIEWS_DIR)/$(VIEW_NAME).lef,shift,ss_100C_1v60,\
		$(VIEWS_DIR)/$(VIEW_NAME)__shift__ss_100C_1v60.lib)
	$(call chip_read_corner,$(CHIP_READ_DIR),$(VIEWS_DIR)/$(VIEW_NAME).lef,shift,ff_n40C_1v95,\
		$(VIEWS_DIR)/$(VIEW_NAME)__shift__ff_n40C_1v95.lib)
	@failed=""; for read in $(CHIP_READS); do \
		grep -qx 'result: pass' $(CHIP_READ_DIR)/$$read.log || failed="$$failed $$read"; \
	done; \
	if [ -n "$$failed" ]; then echo "chip read: failed or did not finish at$$failed"; exit 1; fi; \
	echo "chip read: $(CHIP_COUNT) instances of $(VIEW_NAME) read, placed and timed at $(CHIP_READS)"

chip-read-bad: $(VIEWS_DIR)/manifest.txt scripts/chip_top.py flow/chip_read.tcl
	rm -rf $(CHIP_READ_DIR)_bad && mkdir -p $(CHIP_READ_DIR)_bad
	sed 's/^  CLASS BLOCK ;/  CLASS CORE ;/' $(VIEWS_DIR)/$(VIEW_NAME).lef > $(CHIP_READ_DIR)_bad/$(VIEW_NAME).lef
	! cmp -s $(VIEWS_DIR)/$(VIEW_NAME).lef $(CHIP_READ_DIR)_bad/$(VIEW_NAME).lef
	python3 scripts/chip_top.py --lef $(CHIP_READ_DIR)_bad/$(VIEW_NAME).lef --cell $(VIEW_NAME) \
		--count $(CHIP_COUNT) --out $(CHIP_READ_DIR)_bad/top.v
	$(call chip_read_corner,$(CHIP_READ_DIR)_bad,$(CHIP_READ_DIR)_bad/$(VIEW_NAME).lef,func,ss_100C_1v60,\
		$(VIEWS_DIR)/$(VIEW_NAME)__ss_100C_1v60.lib)
	! grep -qx 'result: pass' $(CHIP_READ_DIR)_bad/func_ss_100C_1v60.log
	grep -q '^FAIL macro class CORE' $(CHIP_READ_DIR)_bad/func_ss_100C_1v60.log
	@echo "chip read: the abstract of class CORE refused as expected"
	sed 's/^\(  cell ("\)$(VIEW_NAME)")/\1$(VIEW_NAME)_other")/' $(VIEWS_DIR)/$(VIEW_NAME)__shift__ss_100C_1v60.lib \
		> $(CHIP_READ_DIR)_bad/$(VIEW_NAME)__shift__ss_100C_1v60.lib
	! cmp -s $(VIEWS_DIR)/$(VIEW_NAME)__shift__ss_100C_1v60.lib $(CHIP_READ_DIR)_bad/$(VIEW_NAME)__shift__ss_100C_1v60.lib
	$(call chip_read_corner,$(CHIP_READ_DIR)_bad,$(VIEWS_DIR)/$(VIEW_NAME).lef,shift,ss_100C_1v60,\
		$(CHIP_READ_DIR)_bad/$(VIEW_NAME)__shift__ss_100C_1v60.lib)
	! grep -qx 'result: pass' $(CHIP_READ_DIR)_bad/shift_ss_100C_1v60.log
	grep -q '^FAIL no Liberty cell $(VIEW_NAME) in the models read' $(CHIP_READ_DIR)_bad/shift_ss_100C_1v60.log
	@echo "chip read: the shift model of another cell name refused as expected"
