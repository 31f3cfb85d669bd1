# Checks of every landing

SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

# Function checks on the RTL
# The top's bench runs with its mutants and coverage on revision A, as does the
# lane's own bench; the voxel partition is tested where it stands. The bench
# runs again on the grade's RTL, whose package, AHB subordinate, divider and
# read scheduler are files of their own.
.PHONY: ci-function ci-design ci-early ci-flow ci-equiv test
ci-function:
	$(SIGNOFF) run signoff/gemlik_vms.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/function
	$(SIGNOFF) run signoff/gemlik_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/function_lane
	$(SIGNOFF) run signoff/gemlik_vms_8533.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/function_8533

ci-design:
	$(SIGNOFF) run signoff/gemlik_voxel.toml --only lock,design --out $(CI_OUT)/design_voxel

# Flow of the lane partition through placement, with the placed check
ci-flow: place-lane

# Equivalence of the placed lane netlist with the RTL
ci-equiv: equiv-lane-place

# Constraints and taps of every level before routing, of revision A and the 8533 grade
ci-early: place-lane synth-voxel synth-top place-lane_8533 synth-voxel_8533 synth-top_8533
	$(SIGNOFF) run signoff/gemlik_lane.toml --early build/lane/place.def --out $(CI_OUT)/early_lane
	$(SIGNOFF) run signoff/gemlik_voxel.toml --early build/voxel/synth.v --out $(CI_OUT)/early_voxel
	$(SIGNOFF) run signoff/gemlik_vms.toml --early build/top/synth.v --out $(CI_OUT)/early_top
	$(SIGNOFF) run signoff/gemlik_lane_8533.toml --early build/lane_8533/place.def --out $(CI_OUT)/early_lane_8533
	$(SIGNOFF) run signoff/gemlik_voxel_8533.toml --early build/voxel_8533/synth.v --out $(CI_OUT)/early_voxel_8533
	$(SIGNOFF) run signoff/gemlik_vms_8533.toml --early build/top_8533/synth.v --out $(CI_OUT)/early_top_8533

test:
	$(PYTHON) scripts/run_checks.py ci-design ci-function ci-flow ci-equiv ci-early
