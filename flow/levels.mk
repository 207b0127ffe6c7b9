# Levels
#
# The released base (release 1.0) and the compact derivative share the RTL, synthesis, constraints,
# flow scripts and checks. Each level has its own build folder, floorplan parameter set, flow
# settings, sign-off configurations and view name. LEVEL picks one; the base is the default, and
# its folders are those of release 1.0.
LEVEL  ?= base
LEVELS := base compact fast

ifeq ($(LEVEL),base)
LEVEL_BUILD  := $(BUILD)
LEVEL_NAME   := joint_detector
LEVEL_SUFFIX :=
else ifeq ($(LEVEL),compact)
LEVEL_BUILD  := $(BUILD)/compact
LEVEL_NAME   := joint_detector_compact
LEVEL_SUFFIX := _compact
else ifeq ($(LEVEL),fast)
LEVEL_BUILD  := $(BUILD)/fast
LEVEL_NAME   := joint_detector_fast
LEVEL_SUFFIX := _fast
else
$(error LEVEL is one of $(LEVELS), not $(LEVEL))
endif

# The 90 MHz grade has constraints and a synthesis of its own; the other levels share the base's.
CONSTRAINTS        := constraints$(if $(filter fast,$(LEVEL)),/fast)
CLK_PERIOD         := $(if $(filter fast,$(LEVEL)),11.111,13.333)
LEVEL_SYNTH        := $(BUILD)$(if $(filter fast,$(LEVEL)),/fast)/synth
export SYNTH_GRADE := $(filter fast,$(LEVEL))
export NETLIST     := $(LEVEL_SYNTH)/$(DESIGN).synth.v

# A simple assignment, so that a sub-make for another level does not take its caller's folder
# from the environment; a folder given on the command line still wins.
export FLOW_DIR      := $(LEVEL_BUILD)/flow
export FLOORPLAN_SET := $(LEVEL)
# The hand-off views carry the level's cell name; the RTL top stays $(DESIGN).
VIEW_NAME            := $(LEVEL_NAME)
SIGNOFF_CONFIG       := signoff/$(LEVEL_NAME).toml
SIGNOFF_CONFIG_B     := signoff/$(LEVEL_NAME)_b.toml
SIGNOFF_REPORT       := $(BUILD)/signoff/$(LEVEL_NAME)/report.json
SIGNOFF_REPORT_B     := $(BUILD)/signoff/$(LEVEL_NAME)_b/report.json

# The derivative's and the grade's own flow settings
ifeq ($(LEVEL),compact)
include flow/compact.mk
endif
ifeq ($(LEVEL),fast)
include flow/fast.mk
endif
