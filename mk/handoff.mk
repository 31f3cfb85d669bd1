# Hand-off views of every revision

include tools/tools.mk
include tools/handoff.mk

PYTHON ?= python3
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

HANDOFF_TABLE := flow/handoff/revisions.txt
HANDOFF_REVISIONS ?= reva revb revc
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
HANDOFF_ARGS = --table $(abspath $(HANDOFF_TABLE)) --revisions $(HANDOFF_REVISIONS) --build $(BUILD) \
	--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --scripts $(HANDOFF_TCL) \
	--macro-lib lane $(HANDOFF_SRAM_LIB) --platform $(PLATFORM_DIR) --threads $(TOOL_THREADS) --stale $(HANDOFF_STALE)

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
