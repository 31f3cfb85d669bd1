# Speed grade 8533
# This include comes after synth.mk and flow.mk, whose stage rules it calls.
#
# clk_core runs at 0.9375 ns. The grade's levels are built in build/lane_8533,
# build/voxel_8533 and build/top_8533 from their own design descriptions, constraints
# and stage scripts (flow/*_8533), through the same stage rules as the released levels.
# No released target reads a file of the grade.

GRADE_LEVELS := lane_8533 voxel_8533 top_8533

# Netlists
synth_design_lane_8533 := gemlik_lane_8533
synth_design_voxel_8533 := gemlik_voxel_8533
synth_design_top_8533 := gemlik_vms_8533
synth_boxes_top_8533 := gemlik_lane gemlik_voxel
$(foreach level,$(GRADE_LEVELS),$(eval $(call synth_level,$(level),$(synth_design_$(level)))))

# Constraint checks
# The lane and voxel partitions keep the released scan shift constraints.
$(eval $(call sdc_check,lane_8533,gemlik_lane_8533,func))
$(eval $(call sdc_check,voxel_8533,gemlik_voxel_8533,func))
$(eval $(call sdc_check,top_8533,gemlik_vms_8533,func))
$(eval $(call sdc_check,top_8533,gemlik_vms_8533,shift))

# Partition views for the grade's top
GRADE_LANE_VIEWS := $(addprefix build/lane_8533/views/gemlik_lane,.lef _ss.lib _tt.lib _ff.lib _clock.txt)
GRADE_VOXEL_VIEWS := $(addprefix build/voxel_8533/views/gemlik_voxel,.lef _ss.lib _tt.lib _ff.lib _clock.txt)
GRADE_PARTITION_VIEWS := $(filter %.lef %_ss.lib,$(GRADE_LANE_VIEWS) $(GRADE_VOXEL_VIEWS))
GRADE_PARTITION_FAST := $(filter %_ff.lib %_clock.txt,$(GRADE_LANE_VIEWS) $(GRADE_VOXEL_VIEWS))
GRADE_PARTITION_GDS := build/lane_8533/final.gds build/voxel_8533/final.gds

# Stages of each level
GRADE_LANE_IN := build/lane_8533/synth.v constraints/gemlik_lane_8533_func.sdc
GRADE_VOXEL_IN := build/voxel_8533/synth.v constraints/gemlik_voxel_8533_func.sdc
GRADE_TOP_IN := build/top_8533/synth.v constraints/gemlik_vms_8533_func.sdc
$(eval $(call level_stages,lane_8533,$(GRADE_LANE_IN),,$(SRAM_LEF),$(LANE_PLACE)))
$(eval $(call level_stages,voxel_8533,$(GRADE_VOXEL_IN),,,$(VOXEL_PLACE)))
$(eval $(call level_stages,top_8533,$(GRADE_TOP_IN),$(GRADE_PARTITION_VIEWS),$(filter %.lef,$(GRADE_PARTITION_VIEWS)),$(TOP_PLACE)))

$(eval $(call level_layout,lane_8533,$(GRADE_LANE_IN),$(SRAM_LEF),$(LANE_SPARES)))
$(eval $(call level_layout,voxel_8533,$(GRADE_VOXEL_IN),,$(VOXEL_SPARES)))
$(eval $(call level_layout,top_8533,$(GRADE_TOP_IN),$(filter %.lef,$(GRADE_PARTITION_VIEWS)),$(TOP_SPARES),$(GRADE_PARTITION_FAST),$(GRADE_PARTITION_GDS)))

# Partition views, one corner a session
# $(1) level, $(2) module, $(3) constraints
define grade_views
build/$(1)/views.stamp: FORCE $(3)
	@$$(STAMP) $$@ $(3) $$(VIEWS_TCL) flow/$(1)/setup.tcl flow/$(1)/abstract.tcl

build/$(1)/views/$(2).lef: build/$(1)/final.odb build/$(1)/views.stamp
	set -o pipefail; VIEW_CORNER=SS $$(PNR_RUN) flow/$(1)/abstract.tcl 2>&1 | tee build/$(1)/logs/abstract_ss.log

build/$(1)/views/$(2)_ss.lib build/$(1)/views/$(2)_clock.txt: build/$(1)/views/$(2).lef ;

build/$(1)/views/$(2)_%.lib: build/$(1)/final.odb build/$(1)/views.stamp
	set -o pipefail; VIEW_CORNER=$$(shell echo $$* | tr a-z A-Z) $$(PNR_RUN) flow/$(1)/abstract.tcl 2>&1 \
	  | tee build/$(1)/logs/abstract_$$*.log
endef
$(eval $(call grade_views,lane_8533,gemlik_lane,constraints/gemlik_lane_8533_func.sdc))
$(eval $(call grade_views,voxel_8533,gemlik_voxel,constraints/gemlik_voxel_8533_func.sdc))

# Feed points of the grade's top, which must match the released ones
build/top_8533/power_sources.toml: build/top_8533/final.odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def build/top_8533/final.def --pitch $(TOP_FEED_PITCH) --out $@

.PHONY: synth-8533 place-8533 route-8533 build-lane-8533 build-voxel-8533 build-top-8533 check-feed-8533
synth-8533: $(addprefix synth-,$(GRADE_LEVELS))
place-8533: $(addprefix place-,$(GRADE_LEVELS))
route-8533: $(addprefix route-,$(GRADE_LEVELS))

build-lane-8533:
	$(MAKE) --no-print-directory gds-lane_8533 $(GRADE_LANE_VIEWS)

build-voxel-8533:
	$(MAKE) --no-print-directory gds-voxel_8533 $(GRADE_VOXEL_VIEWS)

build-top-8533:
	$(MAKE) --no-print-directory gds-top_8533 check-feed-8533

check-feed-8533: build/top_8533/power_sources.toml
	@cmp $< signoff/gemlik_vms_sources.toml && echo "feed: the grade's top has release 1.1's feed points"

-include tools/grade.mk tools/latency.mk tools/divider.mk

# Sign-off of the grade
# Each level's figures are recorded in runs/signoff.csv by a whole run with --record;
# the graph then runs the release bars alone, which judge the same items and compare
# the figures with that record.
release-lane-8533:
	$(SIGNOFF_RELEASE) signoff/gemlik_lane_8533.toml

release-voxel-8533:
	$(SIGNOFF_RELEASE) signoff/gemlik_voxel_8533.toml

release-vms-8533:
	$(SIGNOFF_RELEASE) signoff/gemlik_vms_8533.toml

record-8533:
	$(SIGNOFF) run --record -j $(SIGNOFF_JOBS) signoff/gemlik_lane_8533.toml
	$(SIGNOFF) run --record -j $(SIGNOFF_JOBS) signoff/gemlik_voxel_8533.toml
	$(SIGNOFF) run --record -j $(SIGNOFF_JOBS) signoff/gemlik_vms_8533.toml

# Own checks of the grade's routed levels
# The same checks as revision A's, on the grade's netlists, parasitics, views and
# constraints, and the four-state reset check on the grade's RTL.
GRADE_CHECK_ENV := CHECKS=build/checks_8533 CHECK_LANE=build/lane_8533 CHECK_VOXEL=build/voxel_8533 \
  CHECK_TOP=build/top_8533 CHECK_DESIGN=designs/gemlik_vms_8533.json \
  CHECK_SDC_LANE=constraints/gemlik_lane_8533_func.sdc CHECK_SDC_VOXEL=constraints/gemlik_voxel_8533_func.sdc \
  CHECK_SDC_TOP=constraints/gemlik_vms_8533_func.sdc CHECK_SDC_TOP_SHIFT=constraints/gemlik_vms_8533_shift.sdc \
  IR_LANE=gemlik_lane_8533 IR_VOXEL=gemlik_voxel_8533 IR_TOP=gemlik_vms_8533 \
  SIM_DESIGN=designs/gemlik_vms_8533.json SIM_BENCH_DIR=build/sim_8533
GRADE_OWN := check-xstate check-scan check-slvt check-flat check-clock-tree check-idle-power \
  check-utilization-8533 check-spares-8533

.PHONY: release-lane-8533 release-voxel-8533 release-vms-8533 record-8533 own-8533 ir-8533 checks-8533
.PHONY: check-utilization-8533 check-spares-8533

# Checks of the grade: its RTL against revision B's, its netlists against its RTL, each
# with a bad input, its rates at 107 cycles of memory latency, and its hand-off
GRADE_CHECKS := equiv-8533-rtl equiv-8533 equiv-lane_8533-place equiv-lane_8533-final equiv-voxel_8533-place \
  equiv-voxel_8533-final equiv-8533-rtl-fault divider-8533-mutants latency-8533 latency-fault handoff-8533

checks-8533:
	$(PYTHON) scripts/run_checks.py $(GRADE_CHECKS)

# Known misses of the grade, each reported and not counted; one that passes fails
# own-8533. Release 1.1's outline holds the voxel partition's larger netlist at 59.7%,
# past its 58% sizing target. The README lists it.
GRADE_OWN_MISSES ?= check-utilization-8533

own-8533:
	$(GRADE_CHECK_ENV) $(PYTHON) scripts/run_checks.py --misses $(GRADE_OWN_MISSES) -- $(GRADE_OWN)

ir-8533:
	$(GRADE_CHECK_ENV) $(MAKE) --no-print-directory check-ir

# Utilization at the floorplan and after routing, in release 1.1's outlines
check-utilization-8533:
	$(PYTHON) scripts/check_utilization.py --lef $(KIT_LEFS) $(SRAM_LEF) \
	  --level lane 52 build/lane_8533/floorplan.def build/lane_8533/final.def \
	  --level voxel 58 build/voxel_8533/floorplan.def build/voxel_8533/final.def

check-spares-8533: $(foreach level,$(GRADE_LEVELS),build/$(level)/reports/final_spares.txt)
	@grep -H "as planned" $^
