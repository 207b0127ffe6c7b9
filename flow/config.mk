# Layout settings by stage

# kit views
SC_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_DIR  ?= $(BUILD)/kit
SRAMS    := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# The layout reads the flow platform's LEFs, as sign-off does. The kit's own cell LEF gives
# the antenna diode a gate area, so a diode would seem to cure a net that sign-off fails.
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/sky130hd/lef
export TECH_LEF  := $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef
export CELL_LEF  := $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef
export SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)
SRAM_LIBS        := $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_TT_1p8V_25C.lib)
export SLOW_LIBS := $(SC_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export TYP_LIBS  := $(SC_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
export FAST_LIBS := $(SC_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export DONT_USE  := sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*

# inputs
export DESIGN   := joint_detector
export FLOW_DIR ?= $(BUILD)/flow
export SDC_FILE := $(CONSTRAINTS)/flow.sdc

# routing layers
# met5 is left to the power grid and to the chip's own routes over the block.
export MIN_ROUTING_LAYER := met1
export MAX_ROUTING_LAYER := met4
export SIGNAL_RC_LAYER   := met2
export CLOCK_RC_LAYER    := met3
# resistance of one cut in ohms, from the SKY130 PDK documentation's table of the metal stack
export CUT_RESISTANCE    := mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38

# floorplan
# An empty COLUMN_WIDTH sizes the centre column from the netlist's cell area.
export COLUMN_WIDTH         ?=
export PLACE_SITE           := unithd
export PIN_LAYER_HORIZONTAL := met3
export PIN_LAYER_VERTICAL   := met2
# The pins keep their released shapes and positions (scripts/pin_map.py): release 1.0's for the
# base and the grade, release 1.1's for the compact derivative (flow/compact.mk). An empty map
# places them here from the floorplan's pin ranges.
export PIN_MAP              ?= flow/pins_base.tsv
export TAP_CELL             := sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE         := 14
# The region holds the pivot unit and the interrupt status register, which the B stepping's flag
# joins. With the whole register file in it, the settings that leave it for the east half of the
# column piled its cells against the region's east edge, and the global route ran one track over
# in 12 gcells along that edge (36 with the region a fifth larger).
export GUIDE_UNITS          := u_rsqrt u_regs.irq_status
export GUIDE_DENSITY        ?= 0.35

# power grid
export RAIL_WIDTH       := 0.48
export CORE_STRAP_WIDTH := 1.6
export CORE_STRAP_PITCH := 54.28
export TOP_STRAP_WIDTH  := 3.2
export TOP_STRAP_PITCH  := 54.4

# global placement
export PLACE_DENSITY       ?= 0.45
export PLACE_SEED          ?= 1
export FENCE_JOIN_DISTANCE := 40

# legalization
# The npc pairs and the padding that keeps them apart come from the cells' GDS (flow/npc_pairs.py).
export TIE_CELL  := sky130_fd_sc_hd__conb_1
export NPC_PAIRS := $(FLOW_DIR)/npc_pairs.tcl

# spare cells
export SPARE_CELLS         := sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__nand2_4 sky130_fd_sc_hd__nor2_4 \
                              sky130_fd_sc_hd__a21oi_4 sky130_fd_sc_hd__mux2_4 sky130_fd_sc_hd__sdfxtp_2
export SPARE_TIE_CELL      := sky130_fd_sc_hd__conb_1
export SPARE_REACH         := 100
export SPARE_SHARE         := 0.04
export SPARE_PIVOT_PATTERN ?= ^u_rsqrt\.(estimate|square|pivot_table)\[
export SPARE_PIVOT_GROUPS  := 3
export SPARE_PIVOT_REACH   ?= 30
export SPARE_IRQ_PATTERN   ?= ^u_regs\.irq_status\[
export SPARE_IRQ_GROUPS    := 2
export SPARE_IRQ_REACH     := 100
export SPARE_PCLK_GROUPS   := 2

# scan chains
export SCAN_CHAINS        := 8
export SCAN_PCLK_CHAIN    := 7
export SCAN_STRIPE        := 60
export SYNC_FIRST_PATTERN := (^|\.)(meta)(\$$|\[|$$)

# B stepping global route (flow/8_bstep.tcl)
# The nets that the ECO leaves alone stand in its DEF as special wiring, which the router counts,
# so the ECO takes no further reserve. On the mended stream ports' base the route still ran one
# track over on one gcell edge beside the reciprocal unit, which the detailed router is let take;
# its own check must still find no violation (after two plans that left out spares, the third
# routed clean).
export BSTEP_LAYER_ADJUSTMENTS ?= met1 0 met2 0 met3 0 met4 0
export BSTEP_ALLOW_CONGESTION  ?= 1

# core reset distribution (flow/reset_tree.tcl), empty where slew repair buffers the reset
export RESET_TREE_ROOT         ?=
export RESET_TREE_FANOUT       ?= 24
export RESET_TREE_SPAN         ?= 120
export RESET_TREE_LEAF_BUFFER  ?= sky130_fd_sc_hd__buf_8
export RESET_TREE_TRUNK_BUFFER ?= sky130_fd_sc_hd__buf_16
export RESET_TREE_TRUNK_FANOUT ?= 8
export RESET_TREE_TRUNK_SPAN   ?= 480

# placement timing repair
export SETUP_MARGIN := 0.1
export HOLD_MARGIN  := 0.15
export BSTEP_FROM   := u_rsqrt.pivot_scaled*
export BSTEP_TO     := u_rsqrt.pivot_table* u_rsqrt.estimate* u_rsqrt.square* u_regs.irq_status*
