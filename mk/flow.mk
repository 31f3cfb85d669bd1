# Physical flow to placement

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS := $(TOOL_THREADS)
PYTHON ?= python3
OPENROAD ?= openroad
STAMP := $(PYTHON) scripts/stamp.py

LANE_NETLIST ?= build/lane/synth.v
LANE_SDC ?= constraints/gemlik_lane_func.sdc
VOXEL_NETLIST ?= build/voxel/synth.v
VOXEL_SDC ?= constraints/gemlik_voxel_func.sdc
TOP_NETLIST ?= build/top/synth.v
TOP_SDC ?= constraints/gemlik_vms_func.sdc
export PLATFORM_DIR FLOW_THREADS LANE_NETLIST LANE_SDC VOXEL_NETLIST VOXEL_SDC TOP_NETLIST TOP_SDC

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FLOORPLAN_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl pins.tcl floorplan.tcl)
PLACE_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl place.tcl)
VIEWS_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl abstract.tcl)
PARTITION_VIEWS := build/lane/views/gemlik_lane.lef build/lane/views/gemlik_lane_ss.lib \
	build/voxel/views/gemlik_voxel.lef build/voxel/views/gemlik_voxel_ss.lib

# Placement targets of each level
LANE_PLACE := --utilization 48 58 --chains 0 1 2 3 4 5 6 7 --pin-edge right
VOXEL_PLACE := --utilization 52 64 --chains 0 1 2 3 4 5 6 7
TOP_PLACE := --utilization 80 92 --chains 0 1 2 --balance 0 1 --plain-flops 4

.PHONY: place floorplan-lane place-lane views-lane floorplan-voxel place-voxel views-voxel floorplan-top place-top FORCE

place: place-lane place-voxel place-top

# Stage rules of one level
# $(1) level, $(2) its netlist and constraints, $(3) extra inputs of its floorplan,
# $(4) LEFs beyond the kit, $(5) targets of its placed check
define level_stages
floorplan-$(1): build/$(1)/floorplan.odb
place-$(1): build/$(1)/reports/place_check.txt doc/images/$(1)_placed.png

build/$(1)/floorplan.stamp: FORCE $(2) $(3)
	@$$(STAMP) $$@ $(2) $(3) $$(FLOORPLAN_TCL) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl

build/$(1)/floorplan.odb: build/$(1)/floorplan.stamp
	@echo "flow: $(1) floorplan"
	@mkdir -p build/$(1)/logs
	set -o pipefail; $$(PNR_RUN) flow/$(1)/floorplan.tcl 2>&1 | tee build/$(1)/logs/floorplan.log

build/$(1)/place.stamp: FORCE $(2)
	@$$(STAMP) $$@ $(2) $$(PLACE_TCL) flow/$(1)/setup.tcl flow/$(1)/place.tcl

build/$(1)/place.odb: build/$(1)/floorplan.odb build/$(1)/place.stamp
	@echo "flow: $(1) placement"
	@mkdir -p build/$(1)/logs
	set -o pipefail; $$(PNR_RUN) flow/$(1)/place.tcl 2>&1 | tee build/$(1)/logs/place.log

build/$(1)/reports/place_check.txt: build/$(1)/place.odb scripts/check_placed.py
	set -o pipefail; $$(PYTHON) scripts/check_placed.py --floorplan build/$(1)/floorplan.def --placed build/$(1)/place.def \
	  --lef $$(KIT_LEFS) $(4) $(5) | tee $$@.partial
	mv $$@.partial $$@

doc/images/$(1)_placed.png: build/$(1)/place.odb flow/common/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/$(1)/place.def PICTURE_PNG=$$@ PICTURE_LEFS="$$(KIT_LEFS) $(4)" \
	  $$(OPENROAD) -exit -no_init flow/common/picture.tcl
endef

$(eval $(call level_stages,lane,$(LANE_NETLIST) $(LANE_SDC),,$(SRAM_LEF),$(LANE_PLACE)))
$(eval $(call level_stages,voxel,$(VOXEL_NETLIST) $(VOXEL_SDC),,,$(VOXEL_PLACE)))
$(eval $(call level_stages,top,$(TOP_NETLIST) $(TOP_SDC),$(PARTITION_VIEWS),$(filter %.lef,$(PARTITION_VIEWS)),$(TOP_PLACE)))

# Partition views for the top
views-lane: build/lane/views/gemlik_lane.lef
views-voxel: build/voxel/views/gemlik_voxel.lef

build/lane/views/gemlik_lane.lef: build/lane/place.odb $(LANE_SDC) $(VIEWS_TCL) flow/lane/setup.tcl flow/lane/abstract.tcl
	set -o pipefail; $(PNR_RUN) flow/lane/abstract.tcl 2>&1 | tee build/lane/logs/abstract.log

build/voxel/views/gemlik_voxel.lef: build/voxel/place.odb $(VOXEL_SDC) $(VIEWS_TCL) flow/voxel/setup.tcl flow/voxel/abstract.tcl
	set -o pipefail; $(PNR_RUN) flow/voxel/abstract.tcl 2>&1 | tee build/voxel/logs/abstract.log

build/lane/views/gemlik_lane_ss.lib: build/lane/views/gemlik_lane.lef ;
build/voxel/views/gemlik_voxel_ss.lib: build/voxel/views/gemlik_voxel.lef ;
