# Project checks outside sign-off: spare cells, scan shift, reset with unknown states

CHECKS_DIR     := $(LEVEL_BUILD)/checks
CHECKS_THREADS ?= 2
CHECKS_KIT     := $(PDK_ROOT)/sky130A/libs.ref
CHECKS_CELLS   := $(CHECKS_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
                  $(CHECKS_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
CHECKS_SRAMS   := $(CHECKS_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                  $(CHECKS_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
CHECKS_RTL     := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: check-spares check-spares-bad scan-sim scan-sim-bad xprop-sim xprop-sim-rtl xprop-sim-netlist xprop-sim-bad

# spare cells
SPARES_DEF ?= $(FLOW_DIR)/3_1_place_gp.def

check-spares: $(SPARES_DEF)
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 scripts/check_spares.py --def $(SPARES_DEF) --verbose | tee $(CHECKS_DIR)/spares.log

# A copy of the DEF with four planted faults must fail on each of their rules, which the
# DEF itself passes.
SPARES_BAD := $(CHECKS_DIR)/spares_bad
SPARES_FAULTS := 'groups within 50 um of the interrupt status register' 'every group holds' \
                 'every spare flop sits on an existing leaf' 'every spare flop is a link of a scan chain'

check-spares-bad: $(SPARES_DEF)
	@mkdir -p $(SPARES_BAD)
	python3 tests/spares/plant_faults.py --def $(SPARES_DEF) --out $(SPARES_BAD)/bad.def
	-python3 scripts/check_spares.py --def $(SPARES_DEF) > $(SPARES_BAD)/good.log
	! python3 scripts/check_spares.py --def $(SPARES_BAD)/bad.def > $(SPARES_BAD)/bad.log
	cat $(SPARES_BAD)/bad.log
	for fault in $(SPARES_FAULTS); do \
		grep -q "^FAIL .*$$fault" $(SPARES_BAD)/bad.log || { echo "not found: $$fault"; exit 1; }; \
		! grep -q "^FAIL .*$$fault" $(SPARES_BAD)/good.log || { echo "the DEF itself fails: $$fault"; exit 1; }; \
	done

# scan shift
SCAN_NETLIST ?= $(FLOW_DIR)/3_1_place_gp.v
SCAN_REPORT  ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_SEED    ?= 1

# The full netlist gives C++ files that take the compiler over 15 minutes each at its
# default optimization, so the model is compiled without it. The run stays short.
SCAN_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(CHECKS_THREADS) \
                  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_tb

# Build and run the scan testbench on netlist $(1) with chain report $(2) in folder $(3).
# The memory models print every access, so those lines stay out of the log.
define scan_run
	@mkdir -p $(3)
	python3 tests/scan/chains.py --netlist $(1) --report $(2) > $(3)/plusargs
	$(SCAN_VERILATOR) -Mdir $(3)/obj $(CHECKS_SRAMS) -v $(CHECKS_CELLS) $(1) tests/scan/scan_tb.sv \
		> $(3)/verilator.log 2>&1 || { tail -20 $(3)/verilator.log; exit 1; }
	$(3)/obj/Vscan_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) $$(cat $(3)/plusargs) > $(3)/raw.log 2>&1; \
		echo "exit $$?" > $(3)/exit; \
		grep -v -E '^ *[0-9]+ (Reading|Writing) ' $(3)/raw.log > $(3)/scan.log; \
		rm -f $(3)/raw.log; \
		grep -E '^(chain|flops|FAIL|SCAN)' $(3)/scan.log
endef

scan-sim: $(SCAN_NETLIST)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_REPORT),$(CHECKS_DIR)/scan)
	grep -q '^exit 0$$' $(CHECKS_DIR)/scan/exit
	test "$$(grep -v '^- ' $(CHECKS_DIR)/scan/scan.log | tail -1)" = "SCAN PASS"
	! grep -q '^FAIL' $(CHECKS_DIR)/scan/scan.log

# Chain 2 skips one flop and chain 5 is cut. Both must be found, and no other chain.
scan-sim-bad: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan_bad
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
		--out $(CHECKS_DIR)/scan_bad/broken.v
	$(call scan_run,$(CHECKS_DIR)/scan_bad/broken.v,$(SCAN_REPORT),$(CHECKS_DIR)/scan_bad)
	! grep -q '^exit 0$$' $(CHECKS_DIR)/scan_bad/exit
	grep -q '^FAIL chain 2: length' $(CHECKS_DIR)/scan_bad/scan.log
	grep -q '^FAIL chain 5: a one shifted in never reached' $(CHECKS_DIR)/scan_bad/scan.log
	! grep -E '^FAIL chain [013467]:' $(CHECKS_DIR)/scan_bad/scan.log

# reset with unknown states
XPROP_NETLIST ?= $(BUILD)/synth/$(DESIGN).synth.v

# Run the reset testbench on the sources $(1) with the probe list $(2) in folder $(3).
define xprop_run
	@mkdir -p $(3)
	cp $(2) $(3)/probes.svh
	$(SIM) $(SIM_FLAGS) $(SIM_THREAD_FLAGS) -DFUNCTIONAL -DUNIT_DELAY= --top xprop_tb -I $(3) \
		$(CHECKS_SRAMS) -v $(CHECKS_CELLS) $(1) tests/xprop/xprop_tb.sv > $(3)/raw.log 2>&1; \
		echo "exit $$?" > $(3)/exit; \
		grep -v -E '^ *[0-9]+ (Reading|Writing) ' $(3)/raw.log > $(3)/xprop.log; \
		rm -f $(3)/raw.log; \
		grep -E 'FAIL|XPROP|checks,' $(3)/xprop.log
endef

define xprop_verdict
	grep -q '^exit 0$$' $(1)/exit
	grep -q '^XPROP PASS' $(1)/xprop.log
	! grep -q '^FAIL' $(1)/xprop.log
endef

xprop-sim: xprop-sim-rtl xprop-sim-netlist

xprop-sim-rtl: $(CHECKS_RTL)
	$(call xprop_run,$(CHECKS_RTL),tests/xprop/rtl_probes.svh,$(CHECKS_DIR)/xprop/rtl)
	$(call xprop_verdict,$(CHECKS_DIR)/xprop/rtl)

xprop-sim-netlist: $(XPROP_NETLIST)
	@mkdir -p $(CHECKS_DIR)/xprop/netlist
	python3 tests/xprop/netlist_probes.py --netlist $(XPROP_NETLIST) --out $(CHECKS_DIR)/xprop/netlist/reset_flops.svh
	$(call xprop_run,$(XPROP_NETLIST),$(CHECKS_DIR)/xprop/netlist/reset_flops.svh,$(CHECKS_DIR)/xprop/netlist)
	$(call xprop_verdict,$(CHECKS_DIR)/xprop/netlist)

# The output queue's word count loses its reset, in a copy of the RTL and of the netlist.
# Both runs must report unknown signals.
XPROP_BAD := $(CHECKS_DIR)/xprop_bad

xprop-sim-bad: $(CHECKS_RTL) $(XPROP_NETLIST)
	rm -rf $(XPROP_BAD)
	mkdir -p $(XPROP_BAD)/src/rtl
	cp $(CHECKS_RTL) $(XPROP_BAD)/src/rtl/
	python3 tests/xprop/drop_reset.py --source rtl/jd_stream_out.sv --out $(XPROP_BAD)/src/rtl/jd_stream_out.sv \
		--rtl-line "^\s*count <= 3'd0;"
	$(call xprop_run,$(addprefix $(XPROP_BAD)/src/,$(CHECKS_RTL)),tests/xprop/rtl_probes.svh,$(XPROP_BAD)/rtl)
	! grep -q '^exit 0$$' $(XPROP_BAD)/rtl/exit
	grep -q '^FAIL .* unknown at' $(XPROP_BAD)/rtl/xprop.log
	python3 tests/xprop/drop_reset.py --source $(XPROP_NETLIST) --out $(XPROP_BAD)/netlist.v \
		--netlist-flop 'u_sym_if\.count\[0\]'
	python3 tests/xprop/netlist_probes.py --netlist $(XPROP_BAD)/netlist.v --out $(XPROP_BAD)/reset_flops.svh
	$(call xprop_run,$(XPROP_BAD)/netlist.v,$(XPROP_BAD)/reset_flops.svh,$(XPROP_BAD)/netlist)
	! grep -q '^exit 0$$' $(XPROP_BAD)/netlist/exit
	grep -q '^FAIL .* unknown at' $(XPROP_BAD)/netlist/xprop.log
