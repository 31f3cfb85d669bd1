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

-include tools/grade.mk tools/latency.mk
