# B stepping: metal-only ECO on the routed base layout

BSTEP_BUILD     := $(LEVEL_BUILD)/bstep
BSTEP_BASE      ?= $(FLOW_DIR)/7_eco
BSTEP_SYNTH_DIR := $(LEVEL_SYNTH:%/synth=%/bstep/synth)
BSTEP_LOGIC_DIR := $(BSTEP_BUILD)/logic
BSTEP_LOGS      := $(BSTEP_BUILD)/logs
BSTEP_STEM      := $(BSTEP_BUILD)/8_bstep
BSTEP_REPORTS   := $(BSTEP_BUILD)/reports
BSTEP_SYNTH_RTL  = $(addprefix $(BSTEP_SYNTH_DIR)/src/,$(RTL_FILES))

.PHONY: bstep bstep-synth bstep-logic-bad bstep-wires-bad bstep-drc-bad equiv-bstep equiv-bstep-bad xor-check xor-check-bad bstep-except-check bstep-except-check-bad

bstep: $(BSTEP_STEM).odb $(BSTEP_BUILD)/8_bstep_wires.rpt $(BSTEP_STEM).gds $(BSTEP_REPORTS)/.done \
	$(BSTEP_SYNTH_DIR)/.done

# Patched RTL and its synthesis
# Only the patches of rtl/ apply here, since the copy holds rtl/ alone. The synthesis follows the
# base run's operator choices, as the trial synthesis does, so the two netlists differ where the
# patches do.
$(BSTEP_SYNTH_DIR)/src/.done: $(wildcard eco/*.patch) $(wildcard rtl/*.sv)
	rm -rf $(BSTEP_SYNTH_DIR)/src
	mkdir -p $(BSTEP_SYNTH_DIR)/src
	cp -r rtl $(BSTEP_SYNTH_DIR)/src/
	for patch in $(sort $(wildcard eco/*.patch)); do \
		targets=$$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $$patch); \
		case "$$targets" in *rtl/*) ;; *) echo "$$patch: no RTL change"; continue ;; esac; \
		for target in $$targets; do \
			case $$target in rtl/*) ;; *) echo "$$patch changes $$target beside the RTL"; exit 1 ;; esac; \
		done; \
		patch -p1 -F0 -f -d $(BSTEP_SYNTH_DIR)/src < $$patch || exit 1; \
	done
	touch $@

bstep-synth: $(BSTEP_SYNTH_DIR)/.done

$(BSTEP_SYNTH_DIR)/.done: $(BSTEP_SYNTH_DIR)/src/.done $(SYNTH_NETLIST)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(BSTEP_SYNTH_DIR) RTL_FILES="$(BSTEP_SYNTH_RTL)" \
		SYNTH_LIKE=$(abspath $(SYNTH_DIR)/choices.txt)
	touch $@

# Changed logic on the spare masters
# Synthesis maps the cut-out module onto the spare masters, and the gate list that the layout uses
# must equal that netlist on every input.
BSTEP_COMBINATIONAL := $(filter-out %sdfxtp_2,$(SPARE_CELLS))

# Which input of the MUX2 beside the status register selects (flow/8_bstep_logic.py). Every level
# selects on the flag's set term, which arrives on a spare inv_4, and the register's next-state gate
# (an a21boi_0) drives A0 alone. With that weak gate on the select and A1 as well, the slew on its
# wire reached 0.89 ns at the slow corner on the derivative's release 1.1 layout (22 um to the
# MUX2), and 0.82 and 0.83 ns on the base and the grade after the stream framing mend (381 and
# 255 um), against the 0.75 ns limit.
BSTEP_FLAG_SELECT ?= flag

$(BSTEP_LOGIC_DIR)/bstep_logic.v: $(BSTEP_SYNTH_DIR)/src/.done flow/8_bstep_logic.py $(BSTEP_LOGIC_SCRIPT) \
		flow/bstep.mk $(filter flow/compact.mk flow/fast.mk,flow/$(LEVEL).mk)
	@mkdir -p $(BSTEP_LOGIC_DIR)
	python3 flow/8_bstep_logic.py module --rsqrt $(BSTEP_SYNTH_DIR)/src/rtl/jd_rsqrt.sv \
		--top $(BSTEP_SYNTH_DIR)/src/rtl/joint_detector.sv --regfile $(BSTEP_SYNTH_DIR)/src/rtl/jd_regfile.sv \
		--out $(BSTEP_LOGIC_DIR)/bstep_logic.sv
	set -o pipefail; $(SYNTH) $(BSTEP_LOGIC_SCRIPT) $(BSTEP_LOGIC_DIR)/bstep_logic_synth.v \
		$(BSTEP_LOGIC_DIR)/bstep_logic.sv $(BSTEP_COMBINATIONAL) 2>&1 | tee $(BSTEP_LOGIC_DIR)/synth.log
	python3 flow/8_bstep_logic.py gates --reference $(BSTEP_LOGIC_DIR)/bstep_logic_synth.v \
		--flag-select $(BSTEP_FLAG_SELECT) --out $@

# A gate list with one select on the wrong net must be refused.
bstep-logic-bad: $(BSTEP_LOGIC_DIR)/bstep_logic.v
	@mkdir -p $(BSTEP_BUILD)/bad
	! python3 flow/8_bstep_logic.py gates --plant --reference $(BSTEP_LOGIC_DIR)/bstep_logic_synth.v \
		--out $(BSTEP_BUILD)/bad/bstep_logic.v > $(BSTEP_BUILD)/bad/logic.log
	cat $(BSTEP_BUILD)/bad/logic.log
	grep -q 'pivot_floored\[8\] differ' $(BSTEP_BUILD)/bad/logic.log

# Spares and edits
$(BSTEP_BUILD)/8_bstep_query.txt: $(BSTEP_BASE).odb flow/8_bstep_query.tcl
	@mkdir -p $(BSTEP_LOGS)
	set -o pipefail; BSTEP_BASE=$(BSTEP_BASE).odb BSTEP_QUERY=$@ $(PNR) $(PNR_FLAGS) flow/8_bstep_query.tcl \
		2>&1 | tee $(BSTEP_LOGS)/8_bstep_query.log

# Spares that the plan leaves out, with the reason, as the router finds them in the layout rule below.
# The list belongs to one base layout, so a new base starts it again from the level's committed list.
# The base's names twelve spares that did not route clean on an earlier layout of the mended base.
# Without them its plan on the final base routed clean at the second attempt, but the pivot's
# scaled bit 5 then drove one more spare input and reached 0.750 ns of slew, on the limit, which the
# changed paths' check refused; with them the first plan meets every limit.
BSTEP_LEFT_OUT      := $(BSTEP_BUILD)/8_bstep_left_out.txt
BSTEP_LEFT_OUT_SEED := $(if $(filter base,$(LEVEL)),flow/bstep_left_out_base.txt)
BSTEP_ATTEMPTS ?= 6

$(BSTEP_LEFT_OUT): $(BSTEP_BASE).odb $(BSTEP_LEFT_OUT_SEED)
	@mkdir -p $(dir $@)
	cat /dev/null $(BSTEP_LEFT_OUT_SEED) > $@

$(BSTEP_BUILD)/8_bstep_edits.txt: $(BSTEP_BUILD)/8_bstep_query.txt $(BSTEP_LOGIC_DIR)/bstep_logic.v flow/8_bstep_plan.py \
		$(BSTEP_LEFT_OUT)
	python3 flow/8_bstep_plan.py --query $< --logic $(BSTEP_LOGIC_DIR)/bstep_logic.v --edits $@ \
		--touched $(BSTEP_BUILD)/8_bstep_touched.txt --report $(BSTEP_BUILD)/8_bstep_plan.rpt \
		--exclude $(BSTEP_LEFT_OUT)

# Layout
# The router sees every net that the edits leave alone as special wiring, and only the touched
# nets' new routes go back into the base DEF.
$(BSTEP_BUILD)/8_bstep_held.def: $(BSTEP_BUILD)/8_bstep_edits.txt $(BSTEP_BASE).odb flow/8_bstep_def.py
	python3 flow/8_bstep_def.py hold --base $(BSTEP_BASE).def --touched $(BSTEP_BUILD)/8_bstep_touched.txt \
		--tech-lef $(TECH_LEF) --out $@

# Where the held wiring leaves a chosen spare's output with no access point, the router stops
# (DRT-0073); where the new wires crowd each other beside the spares, it ends with violations among
# them. Either way the spares that drive the nets it names are left out, and the plan, the held DEF
# and the route are made again, up to BSTEP_ATTEMPTS times.
$(BSTEP_BUILD)/8_bstep_routed.def: $(BSTEP_BUILD)/8_bstep_held.def flow/8_bstep.tcl
	@mkdir -p $(BSTEP_LOGS)
	set -o pipefail; BSTEP_HELD_DEF=$< BSTEP_DIR=$(BSTEP_BUILD) BSTEP_EDITS=$(BSTEP_BUILD)/8_bstep_edits.txt \
		BSTEP_TOUCHED=$(BSTEP_BUILD)/8_bstep_touched.txt \
		$(PNR) $(PNR_FLAGS) flow/8_bstep.tcl 2>&1 | tee $(BSTEP_LOGS)/8_bstep.log && exit 0; \
	rm -f $@; \
	attempt=$${BSTEP_ATTEMPT:-1}; \
	blocked=$$(sed -n 's/.*DRT-0073\] No access point for \(spare_[A-Za-z0-9_]*\)\/.*/\1/p' \
		$(BSTEP_LOGS)/8_bstep.log | sort -u | sed 's/$$/ no access to its output/'); \
	if [ -z "$$blocked" ] && grep -q '^router violations: [1-9]' $(BSTEP_LOGS)/8_bstep.log; then \
		nets=$$(sed -n 's/^\s*srcs: //p' $(BSTEP_BUILD)/8_bstep_drc.rpt | tr ' ' '\n' | sed -n 's/^net://p' | sort -u); \
		blocked=$$(for net in $$nets; do \
			awk -v net="$$net" '$$1 == "connect" && ($$3 == "Y" || $$3 == "X") && $$4 == net {print $$2}' \
				$(BSTEP_BUILD)/8_bstep_edits.txt; \
		done | sort -u | sed 's/$$/ its output did not route clean/'); \
	fi; \
	if [ -z "$$blocked" ] || [ $$attempt -ge $(BSTEP_ATTEMPTS) ]; then exit 1; fi; \
	echo "attempt $$attempt: left out of the plan:"; echo "$$blocked"; \
	echo "$$blocked" >> $(BSTEP_LEFT_OUT); \
	cp $(BSTEP_LOGS)/8_bstep.log $(BSTEP_LOGS)/8_bstep_attempt$$attempt.log; \
	BSTEP_ATTEMPT=$$((attempt + 1)) $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $@

$(BSTEP_STEM).def: $(BSTEP_BUILD)/8_bstep_routed.def flow/8_bstep_def.py
	python3 flow/8_bstep_def.py splice --base $(BSTEP_BASE).def --touched $(BSTEP_BUILD)/8_bstep_touched.txt \
		--routed $< --out $@

$(BSTEP_STEM).odb: $(BSTEP_STEM).def flow/8_bstep_final.tcl
	set -o pipefail; BSTEP_DIR=$(BSTEP_BUILD) BSTEP_SPLICED=$< $(PNR) $(PNR_FLAGS) flow/8_bstep_final.tcl 2>&1 \
		| tee $(BSTEP_LOGS)/8_bstep_final.log || { rm -f $@; exit 1; }

# The spliced DEF with one held wire moved by a track must fail the router's check.
bstep-drc-bad: bstep-wires-bad
	! BSTEP_DIR=$(BSTEP_BUILD)/bad BSTEP_SPLICED=$(BSTEP_BUILD)/bad/8_bstep_moved_wire.def \
		$(PNR) $(PNR_FLAGS) flow/8_bstep_final.tcl > $(BSTEP_BUILD)/bad/drc.log 2>&1
	grep 'violations on the spliced layout' $(BSTEP_BUILD)/bad/drc.log
	! grep -q 'violations on the spliced layout: 0$$' $(BSTEP_BUILD)/bad/drc.log

# Every net that the edits left alone keeps the base's wiring, and no cell or pin moved.
$(BSTEP_BUILD)/8_bstep_wires.rpt: $(BSTEP_STEM).odb flow/8_bstep_wires.py
	set -o pipefail; python3 flow/8_bstep_wires.py --base $(BSTEP_BASE).def --eco $(BSTEP_STEM).def \
		--touched $(BSTEP_BUILD)/8_bstep_touched.txt 2>&1 | tee $@.log
	mv $@.log $@

# A copy of the B stepping's DEF with one held net's wire shifted by a track must fail.
bstep-wires-bad: $(BSTEP_STEM).odb
	@mkdir -p $(BSTEP_BUILD)/bad
	python3 flow/8_bstep_wires.py --base $(BSTEP_BASE).def --eco $(BSTEP_STEM).def \
		--touched $(BSTEP_BUILD)/8_bstep_touched.txt --plant $(BSTEP_BUILD)/bad/8_bstep_moved_wire.def \
		> $(BSTEP_BUILD)/bad/wires_planted.log
	! python3 flow/8_bstep_wires.py --base $(BSTEP_BASE).def --eco $(BSTEP_BUILD)/bad/8_bstep_moved_wire.def \
		--touched $(BSTEP_BUILD)/8_bstep_touched.txt > $(BSTEP_BUILD)/bad/wires.log
	cat $(BSTEP_BUILD)/bad/wires.log
	grep -q '^FAIL wiring of' $(BSTEP_BUILD)/bad/wires.log

$(BSTEP_STEM).gds: $(BSTEP_STEM).odb flow/gds.py
	set -o pipefail; $(PYTHON_EXE) flow/gds.py --def $(BSTEP_STEM).def --out $@ --top $(DESIGN) \
		--technology $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(SRAM_LEFS),--lef $(lef)) \
		--gds $(SC_DIR)/gds/sky130_fd_sc_hd.gds \
		$(foreach sram,$(SRAMS),--gds $(SRAM_DIR)/gds/$(sram).gds) 2>&1 | tee $(BSTEP_LOGS)/8_bstep_gds.log

# Parasitics at every corner by the open extractor, as for the base
$(BSTEP_STEM).slow.spef $(BSTEP_STEM).typ.spef $(BSTEP_STEM).fast.spef &: $(BSTEP_STEM).odb flow/extract.tcl
	set -o pipefail; EXTRACT_DEF=$(BSTEP_STEM).def EXTRACT_PREFIX=$(BSTEP_STEM) $(EXTRACTOR) -no_splash -exit \
		-threads $(PNR_THREADS) flow/extract.tcl 2>&1 | tee $(BSTEP_LOGS)/8_bstep_extract.log

# The changed paths at every corner in the functional mode, each corner in a session of its own on
# the open extractor's parasitics as the flow times the base, and the base beside them
$(BSTEP_REPORTS)/.done: $(BSTEP_STEM).odb $(BSTEP_STEM).slow.spef $(BSTEP_BASE).slow.spef flow/8_bstep_timing.tcl
	@mkdir -p $(BSTEP_REPORTS)
	rm -f $(BSTEP_REPORTS)/*.rpt*
	set -o pipefail; for corner in slow typ fast; do \
		for stem in $(BSTEP_STEM) $(BSTEP_BASE); do \
			BSTEP_STEM=$$stem BSTEP_REPORT=$(BSTEP_REPORTS)/$$(basename $$stem)_timing.rpt FLOW_CORNERS=$$corner \
				SDC_FILE=$(CONSTRAINTS)/func.sdc $(PNR) $(PNR_FLAGS) flow/8_bstep_timing.tcl 2>&1 \
				| tee $(BSTEP_LOGS)/timing_$$(basename $$stem)_$$corner.log || exit 1; \
		done; \
	done
	touch $@

# Equivalence of the B stepping's netlist with the patched RTL
equiv-bstep: $(BSTEP_STEM).odb $(BSTEP_SYNTH_DIR)/.done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv SYNTH_DIR=$(BSTEP_SYNTH_DIR) RTL_FILES="$(BSTEP_SYNTH_RTL)" \
		NETLIST_UNDER_TEST=$(BSTEP_STEM).v EQUIV_WORK=$(BSTEP_BUILD)/equiv

# The proof must refuse the B stepping's netlist with one new NAND2 made a NOR2.
BSTEP_EQUIV_BAD := $(BSTEP_BUILD)/bad/8_bstep.swapped.v

equiv-bstep-bad: $(BSTEP_STEM).odb $(BSTEP_SYNTH_DIR)/.done
	@mkdir -p $(dir $(BSTEP_EQUIV_BAD))
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		bad = re.sub(r"sky130_fd_sc_hd__nand2_4( spare_\w+ \([^;]*bstep_)", r"sky130_fd_sc_hd__nor2_4\1", text, count=1); \
		open(sys.argv[2], "w").write(bad); sys.exit(bad == text)' $(BSTEP_STEM).v $(BSTEP_EQUIV_BAD)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv SYNTH_DIR=$(BSTEP_SYNTH_DIR) RTL_FILES="$(BSTEP_SYNTH_RTL)" \
		NETLIST_UNDER_TEST=$(BSTEP_EQUIV_BAD) EQUIV_WORK=$(BSTEP_BUILD)/bad/equiv

# Layers through li1 against the base GDS
XOR_THREADS ?= 4

xor-check: $(BSTEP_STEM).gds $(BSTEP_BASE).gds
	set -o pipefail; $(HEAVY_TURN) $(PYTHON_EXE) scripts/xor_check.py --base $(BSTEP_BASE).gds --eco $(BSTEP_STEM).gds \
		--top $(DESIGN) --threads $(XOR_THREADS) --report $(BSTEP_BUILD)/xor.rpt 2>&1 | tee $(BSTEP_LOGS)/xor.log

# A copy of the B stepping's GDS with one standard cell moved by a site must fail.
xor-check-bad: $(BSTEP_STEM).gds $(BSTEP_BASE).gds
	@mkdir -p $(BSTEP_BUILD)/bad
	$(PYTHON_EXE) scripts/xor_check.py --plant-move --eco $(BSTEP_STEM).gds --top $(DESIGN) \
		--out $(BSTEP_BUILD)/bad/8_bstep_moved_cell.gds
	! $(PYTHON_EXE) scripts/xor_check.py --base $(BSTEP_BASE).gds --eco $(BSTEP_BUILD)/bad/8_bstep_moved_cell.gds \
		--top $(DESIGN) --threads $(XOR_THREADS) --report $(BSTEP_BUILD)/bad/xor.rpt > $(BSTEP_BUILD)/bad/xor.log 2>&1
	cat $(BSTEP_BUILD)/bad/xor.log
	grep -q '^FAIL' $(BSTEP_BUILD)/bad/xor.log

# The names under [frozen] except in the B stepping's configuration are nets that this build's ECO
# touches; a base rebuild that renamed them would leave the list stale.
bstep-except-check: $(BSTEP_BUILD)/8_bstep_touched.txt
	python3 scripts/check_frozen_except.py --config $(SIGNOFF_CONFIG_B) --touched $<

# A configuration with one name that the ECO does not touch must fail.
bstep-except-check-bad: $(BSTEP_BUILD)/8_bstep_touched.txt
	@mkdir -p $(BSTEP_BUILD)/bad
	sed 's/^except = \[$$/except = [\n  "net_not_touched_by_the_eco",/' $(SIGNOFF_CONFIG_B) > $(BSTEP_BUILD)/bad/except.toml
	! python3 scripts/check_frozen_except.py --config $(BSTEP_BUILD)/bad/except.toml --touched $< \
		> $(BSTEP_BUILD)/bad/except.log
	cat $(BSTEP_BUILD)/bad/except.log
	grep -q '^FAIL net_not_touched_by_the_eco' $(BSTEP_BUILD)/bad/except.log
