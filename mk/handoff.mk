# Hand-off views of both revisions

include tools/tools.mk

PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAMP := $(PYTHON) scripts/stamp.py
MANIFEST_RUN = $(PYTHON) scripts/handoff_manifest.py

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_FAULT = $(HANDOFF_WORK)/faults
HANDOFF_REVA ?= build
HANDOFF_REVB ?= build/revb
HANDOFF_STALE ?= stop
HANDOFF_REVISIONS := reva revb
HANDOFF_LEVELS := lane voxel top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_TCL := flow/handoff/sdc.tcl flow/handoff/top_views.tcl $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl abstract.tcl)

# Names of a level
handoff_design = $(if $(filter top,$(1)),gemlik_vms,gemlik_$(1))
handoff_level_env = $(subst lane,LANE,$(subst voxel,VOXEL,$(subst top,TOP,$(1))))

# Routed folder of a level in a revision
# The voxel partition has no revision B change, so both revisions take revision A's.
handoff_source = $(if $(filter reva,$(1))$(filter voxel,$(2)),$(HANDOFF_REVA),$(HANDOFF_REVB))/$(2)
handoff_hint = $(if $(filter reva,$(1)),make gds-$(2)$(if $(filter top,$(2)),, views-$(2)),make revb-$(2))

# Views that the flow writes, as NAME=SOURCE
# $(1) level, $(2) its routed folder
handoff_copies = $(call handoff_design,$(1)).gds=$(2)/final.gds $(call handoff_design,$(1)).v=$(2)/final.v \
	$(call handoff_design,$(1)).spef=$(2)/final.spef \
	$(if $(filter top,$(1)),,$(call handoff_design,$(1)).lef=$(2)/views/$(call handoff_design,$(1)).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_design,$(1))_$(corner).lib=$(2)/views/$(call handoff_design,$(1))_$(corner).lib))
handoff_copy_name = $(firstword $(subst =, ,$(1)))
handoff_copy_source = $(lastword $(subst =, ,$(1)))

# Every view of a level
# $(1) revision, $(2) level
handoff_names = $(addprefix $(call handoff_design,$(2)),.gds .v .spef .lef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,$(call handoff_names,$(1),$(2)))
HANDOFF_FILES = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(revision),$(level))))

# Partition views that the top of a revision is timed with at one corner
handoff_partition_libs = $(call handoff_source,$(1),lane)/views/gemlik_lane_$(2).lib \
	$(HANDOFF_REVA)/voxel/views/gemlik_voxel_$(2).lib
handoff_macro_libs = $(if $(filter lane,$(2)),$(HANDOFF_SRAM_LIB),$(if $(filter top,$(2)),$(call handoff_partition_libs,$(1),ss)))

# Inputs of a level, read through its stamp alone
# $(1) revision, $(2) level
handoff_inputs = $(call handoff_source,$(1),$(2))/final.odb \
	$(foreach pair,$(call handoff_copies,$(2),$(call handoff_source,$(1),$(2))),$(call handoff_copy_source,$(pair))) \
	$(if $(filter top,$(2)),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_partition_libs,$(1),$(corner)))) \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(call handoff_design,$(2))_$(mode).sdc) flow/$(2)/setup.tcl $(HANDOFF_TCL)

# Agreement of a level's inputs
# Each view must be newer than its database, and the top's GDS newer than the
# partitions' that it merges. The flow's own stamps record what the top was laid
# out on and what revision B was changed from, and each must still hold.
# $(1) revision, $(2) level
handoff_agreement = $(foreach pair,$(filter-out %.spef,$(call handoff_copies,$(2),$(call handoff_source,$(1),$(2)))),\
	  --not-older $(call handoff_copy_source,$(pair)) $(call handoff_source,$(1),$(2))/final.odb) \
	$(if $(filter top,$(2)),$(foreach level,lane voxel,\
	  --not-older $(call handoff_source,$(1),top)/final.gds $(call handoff_source,$(1),$(level))/final.gds)) \
	$(if $(filter reva/top,$(1)/$(2)),--stamp $(HANDOFF_REVA)/top/floorplan.stamp build/lane/views/ \
	  --stamp $(HANDOFF_REVA)/top/floorplan.stamp build/voxel/views/) \
	$(if $(filter revb/lane revb/top,$(1)/$(2)),--stamp $(HANDOFF_REVB)/$(2)/eco.stamp build/)
handoff_flow_stamps = $(if $(filter reva/top,$(1)/$(2)),$(HANDOFF_REVA)/top/floorplan.stamp) \
	$(if $(filter revb/lane revb/top,$(1)/$(2)),$(HANDOFF_REVB)/$(2)/eco.stamp)

# Stamp and copies of a level
# A missing input stops the stamp, so no rule here can lay out a level.
# $(1) revision, $(2) level
define handoff_level
$(HANDOFF_WORK)/$(1)_$(2).stamp: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@$(MANIFEST_RUN) check --name $(1)/$(2) --hint "$(call handoff_hint,$(1),$(2))" --stale $(HANDOFF_STALE) \
	  --notes $(HANDOFF_WORK)/$(1)_$(2).stale --inputs $(call handoff_inputs,$(1),$(2)) $(call handoff_flow_stamps,$(1),$(2)) \
	  $(call handoff_agreement,$(1),$(2))
	@$(STAMP) $$@ $(call handoff_inputs,$(1),$(2))

$(foreach pair,$(call handoff_copies,$(2),$(call handoff_source,$(1),$(2))),
$(HANDOFF_DIR)/$(1)/$(2)/$(call handoff_copy_name,$(pair)): $(HANDOFF_WORK)/$(1)_$(2).stamp
	@mkdir -p $$(@D)
	cp $(call handoff_copy_source,$(pair)) $$@.partial
	mv $$@.partial $$@
)
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(filter-out $(if $(filter revb,$(revision)),voxel),$(HANDOFF_LEVELS)),\
	$(eval $(call handoff_level,$(revision),$(level)))))

# Revision B's voxel partition, revision A's views
$(foreach name,$(call handoff_names,revb,voxel),$(eval \
$(HANDOFF_DIR)/revb/voxel/$(name): $(HANDOFF_DIR)/reva/voxel/$(name) ; @mkdir -p $$(@D) && cp $$< $$@))

# Manifest of the hand-off folder
# $(1) hand-off folder
handoff_manifest = $(MANIFEST_RUN) write --dir $(1) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	--rc-rules $(PLATFORM_DIR)/rcx_patterns.rules \
	$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),--level $(revision)/$(level) \
	  $(call handoff_design,$(level)) $(HANDOFF_WORK)/$(if $(filter voxel,$(level)),reva,$(revision))_$(level).stamp)) \
	$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(filter-out $(if $(filter revb,$(revision)),voxel),$(HANDOFF_LEVELS)),\
	  $(foreach pair,$(call handoff_copies,$(level),$(call handoff_source,$(revision),$(level))),\
	    --copy $(revision)/$(level)/$(call handoff_copy_name,$(pair)) $(call handoff_copy_source,$(pair))))) \
	--same revb/voxel reva/voxel

include tools/handoff.mk

.PHONY: handoff handoff-fault FORCE
handoff: $(HANDOFF_DIR)/MANIFEST.json

$(HANDOFF_DIR)/MANIFEST.json: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	$(call handoff_manifest,$(HANDOFF_DIR)) --out $@.partial
	mv $@.partial $@

# Bad inputs of the hand-off, after a clean one
# The first leaves revision A's routed levels out and must stop at the first
# stamp, and the second gives the lane a Liberty view older than its database.
# The third loses one Liberty view of the built folder and must stop the
# manifest.
handoff-fault: $(HANDOFF_DIR)/MANIFEST.json
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/empty $(HANDOFF_FAULT)/lost
	@echo "faults: hand-off without revision A's routed levels"
	! $(MAKE) --no-print-directory -j1 -S handoff HANDOFF_DIR=$(HANDOFF_FAULT)/handoff HANDOFF_REVA=$(HANDOFF_FAULT)/empty \
	  > $(HANDOFF_FAULT)/no_levels.log 2>&1
	grep 'handoff: .*empty/lane/final.odb is missing' $(HANDOFF_FAULT)/no_levels.log
	@echo "faults: lane whose TT Liberty view is older than its database"
	mkdir -p $(HANDOFF_FAULT)/old/lane/views
	for file in final.odb final.gds final.v final.spef views/gemlik_lane.lef views/gemlik_lane_ss.lib views/gemlik_lane_ff.lib; do \
	  ln -s $(abspath $(HANDOFF_REVA)/lane)/$$file $(HANDOFF_FAULT)/old/lane/$$file || exit 1; done
	cp $(HANDOFF_REVA)/lane/views/gemlik_lane_tt.lib $(HANDOFF_FAULT)/old/lane/views/
	touch -d @0 $(HANDOFF_FAULT)/old/lane/views/gemlik_lane_tt.lib
	! $(MAKE) --no-print-directory -j1 -S $(HANDOFF_FAULT)/handoff/work/reva_lane.stamp HANDOFF_DIR=$(HANDOFF_FAULT)/handoff \
	  HANDOFF_REVA=$(HANDOFF_FAULT)/old HANDOFF_STALE=stop > $(HANDOFF_FAULT)/old_view.log 2>&1
	grep 'handoff: reva/lane: .*old/lane/views/gemlik_lane_tt.lib is older than' $(HANDOFF_FAULT)/old_view.log
	@echo "faults: hand-off folder without the top's FF Liberty view"
	cp -al $(HANDOFF_DIR)/reva $(HANDOFF_DIR)/revb $(HANDOFF_FAULT)/lost/
	rm $(HANDOFF_FAULT)/lost/reva/top/gemlik_vms_ff.lib
	! $(call handoff_manifest,$(HANDOFF_FAULT)/lost) --out $(HANDOFF_FAULT)/lost/MANIFEST.json > $(HANDOFF_FAULT)/lost.log 2>&1
	grep 'handoff_manifest: missing reva/top/gemlik_vms_ff.lib' $(HANDOFF_FAULT)/lost.log
	test ! -e $(HANDOFF_FAULT)/lost/MANIFEST.json
	@echo "faults: the hand-off failed on every bad input"
