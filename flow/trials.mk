# Outline trials of the compact derivative, each judged at placement and global route
#
# Each trial is the derivative's flow to global route in a folder of its own, with the column
# solved for another starting utilization (and the placement density a little above it), or with
# another global-route setting. The table of their figures is written by scripts/outline_trials.py
# to build/compact/trials/trials.tsv. The derivative's own settings (flow/compact.mk) are the
# chosen trial's. Since the derivative holds release 1.1's outline (flow/floorplan.py), the compact
# set draws that outline at every starting utilization, so the trials give their recorded outlines
# only at commit 02528ef or earlier.
TRIALS_DIR     := $(BUILD)/compact/trials
TRIALS_THREADS ?= 4
# name, starting utilization, placement density, and any other settings
TRIAL_u56  := 0.56 0.58
TRIAL_u58  := 0.58 0.60
TRIAL_u60  := 0.60 0.62
TRIAL_u56m := 0.56 0.58 LAYER_ADJUSTMENTS="met1 0.25 met2 0.2 met3 0.05 met4 0.1"
TRIALS     := u56 u58 u60 u56m

.PHONY: outline-trials $(addprefix trial-,$(TRIALS))

$(addprefix trial-,$(TRIALS)): trial-%: $(NETLIST) $(KIT_DIR)/.done
	$(MAKE) LEVEL=compact FLOW_DIR=$(TRIALS_DIR)/$*/flow PNR_THREADS=$(TRIALS_THREADS) \
		FLOORPLAN_UTILIZATION=$(word 1,$(TRIAL_$*)) PLACE_DENSITY=$(word 2,$(TRIAL_$*)) \
		$(wordlist 3,99,$(TRIAL_$*)) route-global

outline-trials: $(addprefix trial-,$(TRIALS))
	set -o pipefail; python3 scripts/outline_trials.py $(foreach t,$(TRIALS),$(t)=$(TRIALS_DIR)/$(t)/flow) \
		| tee $(TRIALS_DIR)/trials.tsv
