# Tools and their option sets, one group per flow step

# Synthesis
SYNTH         := gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT  := tools/synth.tcl
# the 90 MHz grade's estimate of the clock skew, as a share of the tree's insertion (0.78 of 5.23 ns)
export SYNTH_GRADE_SKEW := 0.15
# the B stepping's changed logic, on the spare masters alone
BSTEP_LOGIC_SCRIPT := tools/bstep_logic.tcl

# Place and route
PNR         := laypnr
PNR_THREADS ?= 8
PNR_FLAGS   := -no_splash -exit -threads $(PNR_THREADS)

# Simulation
# Four-state runs at the bench's own time scale. The simulator takes every core unless told.
SIM              := poppy sim
SIM_FLAGS        := --timescale 1ns/1ps
SIM_THREADS      ?= 2
SIM_THREAD_FLAGS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
# random two-state start of the design, for the bench's random-start run
SIM_RANDOM_START := --two-state=random:7 --two-state-module joint_detector

# Equivalence
EQUIV         := eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 3600
EQUIV_RUN     := tools/equiv.py

# Options of the router's own, beyond OpenROAD's commands. The tree builder spends skew on timing
# only up to -max_skew, bounds the slew at register clock pins where a level sets CTS_MAX_SINK_SLEW,
# and the detailed router cures antennas with metal bridges.
export CTS_TOOL_ARGS   = -max_skew $(CTS_MAX_SKEW) $(if $(CTS_MAX_SINK_SLEW),-max_sink_slew $(CTS_MAX_SINK_SLEW))
export ROUTE_TOOL_ARGS := -bridge_antennas
