# Hand-off views of every revision

include tools/tools.mk
include tools/handoff.mk

PYTHON ?= python3
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

HANDOFF_TABLE := flow/handoff/revisions.txt
HANDOFF_REVISIONS ?= reva revb
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_FAULT = $(HANDOFF_WORK)/faults
HANDOFF_STALE ?= stop
HANDOFF_JOBS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl abstract.tcl)

# The table and the script are named by absolute paths, because the bad inputs
# below are checked in folders of their own.
HANDOFF_RUN = $(PYTHON) $(abspath scripts/handoff.py)
HANDOFF_COMMON = --build $(BUILD) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --scripts $(HANDOFF_TCL) \
	--macro-lib lane $(HANDOFF_SRAM_LIB) --platform $(PLATFORM_DIR) --threads $(TOOL_THREADS) --stale $(HANDOFF_STALE)
HANDOFF_ARGS = --table $(abspath $(HANDOFF_TABLE)) --revisions $(HANDOFF_REVISIONS) $(HANDOFF_COMMON)

.PHONY: handoff handoff-fault
handoff:
	$(HANDOFF_RUN) run $(HANDOFF_ARGS) --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
	  --session "$(HANDOFF_SESSION)" --jobs $(HANDOFF_JOBS)

# Bad inputs of the hand-off, after a clean one
# The first two are checked in folders that hold links to the routed levels.
# The first has revision B's levels without revision A's. The second gives
# revision A's lane the SS Liberty view of revision B's, so that the lane no
# longer has the view that revision A's top was laid out on. The third loses one
# Liberty view of the built folder and must stop the manifest.
handoff-fault: handoff
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)/bare/$(BUILD) $(HANDOFF_FAULT)/swapped/$(BUILD)/lane/views $(HANDOFF_FAULT)/lost
	@echo "faults: hand-off without revision A's routed levels"
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(HANDOFF_FAULT)/bare/
	ln -s $(abspath $(BUILD)/revb) $(HANDOFF_FAULT)/bare/$(BUILD)/revb
	! (cd $(HANDOFF_FAULT)/bare && $(HANDOFF_RUN) check $(HANDOFF_ARGS) --work work) > $(HANDOFF_FAULT)/no_levels.log 2>&1
	grep 'handoff: reva/lane: $(BUILD)/lane/final.odb is missing' $(HANDOFF_FAULT)/no_levels.log
	@echo "faults: revision A's lane with a SS Liberty view that the top was not laid out on"
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(HANDOFF_FAULT)/swapped/
	for level in voxel top; do ln -s $(abspath $(BUILD))/$$level $(HANDOFF_FAULT)/swapped/$(BUILD)/$$level || exit 1; done
	for file in final.odb final.gds final.v final.spef views/gemlik_lane.lef views/gemlik_lane_tt.lib views/gemlik_lane_ff.lib; do \
	  ln -s $(abspath $(BUILD))/lane/$$file $(HANDOFF_FAULT)/swapped/$(BUILD)/lane/$$file || exit 1; done
	cp $(BUILD)/revb/lane/views/gemlik_lane_ss.lib $(HANDOFF_FAULT)/swapped/$(BUILD)/lane/views/
	! (cd $(HANDOFF_FAULT)/swapped && $(HANDOFF_RUN) check $(HANDOFF_ARGS) --revisions reva --work work) \
	  > $(HANDOFF_FAULT)/swapped.log 2>&1
	grep 'handoff: reva/top: $(BUILD)/lane/views/gemlik_lane_ss.lib has changed since $(BUILD)/top/floorplan.stamp' \
	  $(HANDOFF_FAULT)/swapped.log
	@echo "faults: hand-off folder without the top's FF Liberty view"
	cp -al $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_REVISIONS)) $(HANDOFF_FAULT)/lost/
	rm $(HANDOFF_FAULT)/lost/reva/top/gemlik_vms_ff.lib
	! $(HANDOFF_RUN) manifest $(HANDOFF_ARGS) --dir $(HANDOFF_FAULT)/lost --work $(HANDOFF_WORK) > $(HANDOFF_FAULT)/lost.log 2>&1
	grep 'handoff_manifest: missing reva/top/gemlik_vms_ff.lib' $(HANDOFF_FAULT)/lost.log
	test ! -e $(HANDOFF_FAULT)/lost/MANIFEST.json
	@echo "faults: the hand-off failed on every bad input"

# Speed grade 8533
# The grade has a table and a folder of its own, with its levels straight in the
# folder. Every written SDC must keep the grade's clk_core period, in ps.
HANDOFF_8533_TABLE := flow/handoff/grade_8533.txt
HANDOFF_8533_DIR ?= build/handoff_8533
HANDOFF_8533_WORK = $(HANDOFF_8533_DIR)/work
HANDOFF_8533_FAULT = $(HANDOFF_8533_WORK)/faults
HANDOFF_8533_ARGS = --table $(abspath $(HANDOFF_8533_TABLE)) --revisions 8533 --flat $(HANDOFF_COMMON) \
	--period func clk_core 937.5 --period shift clk_core 10000
HANDOFF_8533_BUILDS := lane_8533 voxel_8533 top_8533

.PHONY: handoff-8533 handoff-8533-fault
handoff-8533:
	$(HANDOFF_RUN) run $(HANDOFF_8533_ARGS) --dir $(HANDOFF_8533_DIR) --work $(HANDOFF_8533_WORK) \
	  --session "$(HANDOFF_SESSION)" --jobs $(HANDOFF_JOBS)

# Bad inputs of the grade's hand-off, after a clean one
# The first three are checked in folders that link to the grade's routed levels,
# with one file of a level replaced. The voxel gets revision A's SS Liberty view,
# which the grade's top was not laid out on. The voxel's FF Liberty view is dated
# before its routed database, as if the voxel had been routed again without new
# views. The lane loses its TT Liberty view. The last two copy the hand-off folder:
# one gives the top's functional SDC revision A's clk_core period, and one loses
# the top's FF Liberty view. Each must stop the manifest.
handoff_8533_links = mkdir -p $(HANDOFF_8533_FAULT)/$(1)/$(BUILD)/$(2)/views && \
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(HANDOFF_8533_FAULT)/$(1)/ && \
	for level in $(filter-out $(2),$(HANDOFF_8533_BUILDS)); do \
	  ln -s $(abspath $(BUILD))/$$level $(HANDOFF_8533_FAULT)/$(1)/$(BUILD)/$$level || exit 1; done && \
	for file in $(filter-out views/$(3),final.odb final.gds final.v final.spef \
	    $(addprefix views/gemlik_$(subst _8533,,$(2)),.lef _ss.lib _tt.lib _ff.lib)); do \
	  ln -s $(abspath $(BUILD))/$(2)/$$file $(HANDOFF_8533_FAULT)/$(1)/$(BUILD)/$(2)/$$file || exit 1; done
handoff_8533_check = ! (cd $(HANDOFF_8533_FAULT)/$(1) && $(HANDOFF_RUN) check $(HANDOFF_8533_ARGS) --stale stop --work work) \
	> $(HANDOFF_8533_FAULT)/$(1).log 2>&1

handoff-8533-fault: handoff-8533
	rm -rf $(HANDOFF_8533_FAULT)
	@echo "faults: the grade's top with a voxel SS Liberty view that it was not laid out on"
	$(call handoff_8533_links,swapped,voxel_8533,gemlik_voxel_ss.lib)
	cp $(BUILD)/voxel/views/gemlik_voxel_ss.lib $(HANDOFF_8533_FAULT)/swapped/$(BUILD)/voxel_8533/views/
	$(call handoff_8533_check,swapped)
	grep 'handoff: 8533/top: $(BUILD)/voxel_8533/views/gemlik_voxel_ss.lib has changed since $(BUILD)/top_8533/floorplan.stamp' \
	  $(HANDOFF_8533_FAULT)/swapped.log
	@echo "faults: the grade's voxel with a FF Liberty view older than its routed database"
	$(call handoff_8533_links,dated,voxel_8533,gemlik_voxel_ff.lib)
	cp $(BUILD)/voxel_8533/views/gemlik_voxel_ff.lib $(HANDOFF_8533_FAULT)/dated/$(BUILD)/voxel_8533/views/
	touch -d @$$(( $$(stat -L -c %Y $(BUILD)/voxel_8533/final.odb) - 60 )) \
	  $(HANDOFF_8533_FAULT)/dated/$(BUILD)/voxel_8533/views/gemlik_voxel_ff.lib
	$(call handoff_8533_check,dated)
	grep 'handoff: 8533/voxel: $(BUILD)/voxel_8533/views/gemlik_voxel_ff.lib is older than $(BUILD)/voxel_8533/final.odb' \
	  $(HANDOFF_8533_FAULT)/dated.log
	@echo "faults: the grade's lane without its TT Liberty view"
	$(call handoff_8533_links,missing,lane_8533,gemlik_lane_tt.lib)
	$(call handoff_8533_check,missing)
	grep 'handoff: 8533/lane: $(BUILD)/lane_8533/views/gemlik_lane_tt.lib is missing' $(HANDOFF_8533_FAULT)/missing.log
	@echo "faults: hand-off folder whose top functional SDC has revision A's clk_core period"
	mkdir -p $(HANDOFF_8533_FAULT)/slow $(HANDOFF_8533_FAULT)/lost
	cp -al $(addprefix $(HANDOFF_8533_DIR)/,lane voxel top) $(HANDOFF_8533_FAULT)/slow/
	rm $(HANDOFF_8533_FAULT)/slow/top/gemlik_vms_func.sdc
	sed 's/^\(create_clock -name clk_core -period \)937\.5000 /\11000.0000 /' $(HANDOFF_8533_DIR)/top/gemlik_vms_func.sdc \
	  > $(HANDOFF_8533_FAULT)/slow/top/gemlik_vms_func.sdc
	grep -q '^create_clock -name clk_core -period 1000.0000 ' $(HANDOFF_8533_FAULT)/slow/top/gemlik_vms_func.sdc
	! $(HANDOFF_RUN) manifest $(HANDOFF_8533_ARGS) --dir $(HANDOFF_8533_FAULT)/slow --work $(HANDOFF_8533_WORK) \
	  > $(HANDOFF_8533_FAULT)/slow.log 2>&1
	grep 'handoff: $(HANDOFF_8533_FAULT)/slow/top/gemlik_vms_func.sdc gives clk_core a period of 1000.0000, not 937.5' \
	  $(HANDOFF_8533_FAULT)/slow.log
	test ! -e $(HANDOFF_8533_FAULT)/slow/MANIFEST.json
	@echo "faults: hand-off folder without the top's FF Liberty view"
	cp -al $(addprefix $(HANDOFF_8533_DIR)/,lane voxel top) $(HANDOFF_8533_FAULT)/lost/
	rm $(HANDOFF_8533_FAULT)/lost/top/gemlik_vms_ff.lib
	! $(HANDOFF_RUN) manifest $(HANDOFF_8533_ARGS) --dir $(HANDOFF_8533_FAULT)/lost --work $(HANDOFF_8533_WORK) \
	  > $(HANDOFF_8533_FAULT)/lost.log 2>&1
	grep 'handoff_manifest: missing top/gemlik_vms_ff.lib' $(HANDOFF_8533_FAULT)/lost.log
	test ! -e $(HANDOFF_8533_FAULT)/lost/MANIFEST.json
	@echo "faults: the grade's hand-off failed on every bad input"
