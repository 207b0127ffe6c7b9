# Synthesis, kit copies and equivalence

SYNTH_DIR     ?= $(LEVEL_SYNTH)
SYNTH_SDC     ?= $(CONSTRAINTS)/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).synth.v
SYNTH_LIKE    ?=
KIT_DIR       ?= $(BUILD)/kit

# RTL files in the order of design.json, package first
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),rtl/jd_pkg.sv $(filter-out rtl/jd_pkg.sv,$(sort $(wildcard rtl/*.sv))))

SC_LIB    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_VIEW := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
MACRO_LIBS := $(SRAM_VIEW)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
              $(SRAM_VIEW)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: synth kit equiv equiv-bad synth-eco equiv-eco

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cell_count.txt

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(SYNTH_DIR)
	set -o pipefail; SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIKE=$(SYNTH_LIKE) $(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
		2>&1 | tee $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_NETLIST) flow/cell_count.py
	python3 flow/cell_count.py $< --lib $(SC_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) | tee $@

# SRAM views for the layout: no 0.04 ns pin slew limit, and gate areas on the LEF inputs
kit: $(KIT_DIR)/.done

$(KIT_DIR)/.done: flow/kit.py
	python3 flow/kit.py --out $(KIT_DIR)
	touch $@

# Equivalence of any netlist with the RTL, the synthesized one unless NETLIST_UNDER_TEST names another
NETLIST_UNDER_TEST ?= $(SYNTH_NETLIST)
EQUIV_WORK ?= $(SYNTH_DIR)/equiv/$(basename $(notdir $(NETLIST_UNDER_TEST)))

equiv: $(NETLIST_UNDER_TEST)
	python3 $(EQUIV_RUN) --netlist $(NETLIST_UNDER_TEST) --work $(EQUIV_WORK) --stages $(SYNTH_DIR)/stages \
		--lib $(SC_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) --synth $(SYNTH) --equiv $(EQUIV) \
		--threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(RTL_FILES)

# Trial synthesis of the B stepping: the patches of eco/ applied to a copy of the RTL
ECO_DIR ?= $(SYNTH_DIR)/eco
ECO_RTL = $(addprefix $(ECO_DIR)/src/,$(RTL_FILES))

# The trial is built like the base netlist, so the count difference by unit is the change's own.
synth-eco: $(SYNTH_NETLIST) $(wildcard eco/*.patch)
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb model $(ECO_DIR)/src/
	for patch in $(sort $(wildcard eco/*.patch)); do patch -p1 -d $(ECO_DIR)/src < $$patch || exit 1; done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) synth SYNTH_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" \
		SYNTH_LIKE=$(abspath $(SYNTH_DIR)/choices.txt)
	diff $(SYNTH_DIR)/cell_count.txt $(ECO_DIR)/cell_count.txt || true

# Equivalence of a B-stepping netlist with the patched RTL, the trial netlist unless NETLIST_UNDER_TEST names another
equiv-eco: synth-eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv SYNTH_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" \
		NETLIST_UNDER_TEST=$(or $(filter-out $(SYNTH_NETLIST),$(NETLIST_UNDER_TEST)),$(ECO_DIR)/$(DESIGN).synth.v)

# The check must refuse a netlist with one gate swapped, so this target passes only when it fails.
EQUIV_BAD := $(SYNTH_DIR)/bad/$(DESIGN).swapped.v

equiv-bad: $(SYNTH_NETLIST)
	@mkdir -p $(dir $(EQUIV_BAD))
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $< > $(EQUIV_BAD)
	! cmp -s $< $(EQUIV_BAD)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) equiv NETLIST_UNDER_TEST=$(EQUIV_BAD)
