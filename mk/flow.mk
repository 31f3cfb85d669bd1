# Physical flow

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS := $(TOOL_THREADS)
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
CONVERT ?= convert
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
FLOORPLAN_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl pins.tcl floorplan.tcl test_gates.tcl)
PLACE_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl place.tcl)
VIEWS_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl abstract.tcl)
SPARES_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl spare_cells.tcl spares.tcl)
CTS_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl clock_balance.tcl cts.tcl)
GROUTE_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl groute.tcl)
ROUTE_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl route.tcl)
ECO_TCL := $(addprefix flow/common/,kit.tcl checks.tcl scan.tcl eco.tcl)
PARTITION_VIEWS := build/lane/views/gemlik_lane.lef build/lane/views/gemlik_lane_ss.lib \
	build/voxel/views/gemlik_voxel.lef build/voxel/views/gemlik_voxel_ss.lib
PARTITION_FAST_VIEWS := build/lane/views/gemlik_lane_ff.lib build/voxel/views/gemlik_voxel_ff.lib
PARTITION_CLOCKS := build/lane/views/gemlik_lane_clock.txt build/voxel/views/gemlik_voxel_clock.txt
PARTITION_GDS := build/lane/final.gds build/voxel/final.gds

# GDS merge
# The fakeregfile has no layout in the kit: it stays an empty stub cell, as
# GDS_ALLOW_EMPTY = fake.* does in the open flow.
KIT_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
PICTURE_WIDTH := 1100
PICTURE_HEIGHT := 700

# Placement targets of each level
LANE_PLACE := --utilization 48 58 --chains 0 1 2 3 4 5 6 7 --pin-edge right
VOXEL_PLACE := --utilization 52 64 --chains 0 1 2 3 4 5 6 7
TOP_PLACE := --utilization 80 92 --chains 0 1 2 --balance 0 1 --plain-flops 4

# Spare cell targets of each level
LANE_SPARES := --clocks clk_core --chains 0 1 2 3 4 5 6 7
VOXEL_SPARES := --clocks clk_core --chains 0 1 2 3 4 5 6 7
TOP_SPARES := --clocks clk_core hclk --chains 0 1 2 --plain-flops 4

.PHONY: place route gds pictures FORCE
.PHONY: $(foreach level,$(LEVELS),floorplan-$(level) place-$(level) spares-$(level) cts-$(level) groute-$(level) route-$(level) gds-$(level))
.PHONY: views-lane views-voxel

place: place-lane place-voxel place-top
route: route-lane route-voxel route-top
gds: gds-lane gds-voxel gds-top
pictures: $(foreach level,$(LEVELS),doc/images/$(level).png doc/images/$(level)_placed.png)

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
	$$(call draw_picture,build/$(1)/place.def,$(4))
endef

# Draw a DEF into a picture of at most PICTURE_WIDTH by PICTURE_HEIGHT pixels in 64 colours
# $(1) DEF, $(2) LEFs beyond the kit
define draw_picture
	@mkdir -p $(@D) build/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=build/pictures/$(@F) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_HEIGHT=$(PICTURE_HEIGHT) PICTURE_LEFS="$(KIT_LEFS) $(2)" $(OPENROAD) -exit -no_init flow/common/picture.tcl
	$(CONVERT) build/pictures/$(@F) -resize '$(PICTURE_WIDTH)x$(PICTURE_HEIGHT)>' -strip -colors 64 PNG8:$@
	@echo "picture: $@ is $$(stat -c %s $@) bytes"
endef

# Layout stages of one level
# $(1) level, $(2) its netlist and constraints, $(3) LEFs beyond the kit, $(4) targets of its
# spare check, $(5) macro views that its clock tree and routes time with, $(6) GDS beyond the kit
define level_layout
spares-$(1): build/$(1)/reports/spares_check.txt
cts-$(1): build/$(1)/cts.odb
groute-$(1): build/$(1)/groute.odb
route-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds doc/images/$(1).png

build/$(1)/spares.stamp: FORCE $(2)
	@$$(STAMP) $$@ $(2) $$(SPARES_TCL) flow/$(1)/setup.tcl flow/$(1)/spares.tcl

build/$(1)/spares.odb: build/$(1)/place.odb build/$(1)/spares.stamp
	@echo "flow: $(1) spare cells"
	set -o pipefail; $$(PNR_RUN) flow/$(1)/spares.tcl 2>&1 | tee build/$(1)/logs/spares.log

build/$(1)/reports/spares_check.txt: build/$(1)/spares.odb scripts/check_spares.py scripts/check_placed.py
	set -o pipefail; $$(PYTHON) scripts/check_spares.py --def build/$(1)/spares.def --lef $$(KIT_LEFS) $(3) $(4) \
	  | tee $$@.partial
	mv $$@.partial $$@

build/$(1)/cts.stamp: FORCE $(2)
	@$$(STAMP) $$@ $(2) $$(CTS_TCL) flow/$(1)/setup.tcl flow/$(1)/cts.tcl

build/$(1)/cts.odb: build/$(1)/spares.odb build/$(1)/cts.stamp $(5) | build/$(1)/reports/spares_check.txt
	@echo "flow: $(1) clock tree"
	set -o pipefail; $$(PNR_RUN) flow/$(1)/cts.tcl 2>&1 | tee build/$(1)/logs/cts.log

build/$(1)/groute.stamp: FORCE $(2)
	@$$(STAMP) $$@ $(2) $$(GROUTE_TCL) flow/$(1)/setup.tcl flow/$(1)/groute.tcl \
	  $$(if $$(wildcard flow/$(1)/clock_balance.tcl),flow/common/clock_balance.tcl flow/$(1)/clock_balance.tcl)

build/$(1)/groute.odb: build/$(1)/cts.odb build/$(1)/groute.stamp
	@echo "flow: $(1) global route"
	set -o pipefail; $$(PNR_RUN) flow/$(1)/groute.tcl 2>&1 | tee build/$(1)/logs/groute.log

build/$(1)/route.stamp: FORCE $(2)
	@$$(STAMP) $$@ $(2) $$(ROUTE_TCL) flow/$(1)/setup.tcl flow/$(1)/route.tcl \
	  $$(if $$(wildcard flow/$(1)/clock_balance.tcl),flow/common/clock_balance.tcl flow/$(1)/clock_balance.tcl \
	    flow/common/port_hold.tcl flow/common/delay_sizing.tcl)

build/$(1)/route.odb: build/$(1)/groute.odb build/$(1)/route.stamp
	@echo "flow: $(1) detailed route"
	set -o pipefail; $$(PNR_RUN) flow/$(1)/route.tcl 2>&1 | tee build/$(1)/logs/route.log

build/$(1)/eco.stamp: FORCE $(2)
	@$$(STAMP) $$@ $(2) $$(ECO_TCL) flow/$(1)/setup.tcl flow/$(1)/eco.tcl

build/$(1)/final.odb: build/$(1)/route.odb build/$(1)/eco.stamp
	@echo "flow: $(1) routed ECO"
	set -o pipefail; $$(PNR_RUN) flow/$(1)/eco.tcl 2>&1 | tee build/$(1)/logs/eco.log

build/$(1)/reports/final_spares.txt: build/$(1)/final.odb scripts/check_spares.py scripts/check_placed.py
	set -o pipefail; $$(PYTHON) scripts/check_spares.py --def build/$(1)/final.def --lef $$(KIT_LEFS) $(3) $(4) \
	  | tee $$@.partial
	mv $$@.partial $$@

build/$(1)/gds.stamp: FORCE
	@$$(STAMP) $$@ scripts/merge_gds.py

build/$(1)/final.gds: build/$(1)/final.odb build/$(1)/gds.stamp $(6) | build/$(1)/reports/final_spares.txt
	@echo "flow: $(1) GDS"
	set -o pipefail; $$(KLAYOUT) -zz -r scripts/merge_gds.py -rd tech=$$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef="$$(KIT_LEFS) $$(sort $$(filter %.lef,$(3) $(4)))" -rd def_file=build/$(1)/final.def -rd gds="$$(KIT_GDS) $(6)" -rd empty='$$(GDS_ALLOW_EMPTY)' \
	  -rd out=$$@.partial 2>&1 | tee build/$(1)/logs/gds.log
	mv $$@.partial $$@

doc/images/$(1).png: build/$(1)/final.odb flow/common/picture.tcl
	$$(call draw_picture,build/$(1)/final.def,$(3))
endef

$(eval $(call level_stages,lane,$(LANE_NETLIST) $(LANE_SDC),,$(SRAM_LEF),$(LANE_PLACE)))
$(eval $(call level_stages,voxel,$(VOXEL_NETLIST) $(VOXEL_SDC),,,$(VOXEL_PLACE)))
$(eval $(call level_stages,top,$(TOP_NETLIST) $(TOP_SDC),$(PARTITION_VIEWS),$(filter %.lef,$(PARTITION_VIEWS)),$(TOP_PLACE)))

$(eval $(call level_layout,lane,$(LANE_NETLIST) $(LANE_SDC),$(SRAM_LEF),$(LANE_SPARES)))
$(eval $(call level_layout,voxel,$(VOXEL_NETLIST) $(VOXEL_SDC),,$(VOXEL_SPARES)))
$(eval $(call level_layout,top,$(TOP_NETLIST) $(TOP_SDC),$(filter %.lef,$(PARTITION_VIEWS)),$(TOP_SPARES),$(PARTITION_FAST_VIEWS) $(PARTITION_CLOCKS),$(PARTITION_GDS)))

# Partition views for the top
# Each corner's timing view is written in a session of its own, with that corner alone
# loaded. The slow session also writes the LEF abstract.
define partition_views
views-$(1): build/$(1)/views/gemlik_$(1).lef build/$(1)/views/gemlik_$(1)_clock.txt build/$(1)/views/gemlik_$(1)_tt.lib build/$(1)/views/gemlik_$(1)_ff.lib

build/$(1)/views.stamp: FORCE $(2)
	@$$(STAMP) $$@ $(2) $$(VIEWS_TCL) flow/$(1)/setup.tcl flow/$(1)/abstract.tcl

build/$(1)/views/gemlik_$(1).lef: build/$(1)/final.odb build/$(1)/views.stamp
	set -o pipefail; VIEW_CORNER=SS $$(PNR_RUN) flow/$(1)/abstract.tcl 2>&1 | tee build/$(1)/logs/abstract_ss.log

build/$(1)/views/gemlik_$(1)_ss.lib build/$(1)/views/gemlik_$(1)_clock.txt: build/$(1)/views/gemlik_$(1).lef ;

build/$(1)/views/gemlik_$(1)_%.lib: build/$(1)/final.odb build/$(1)/views.stamp
	set -o pipefail; VIEW_CORNER=$$(shell echo $$* | tr a-z A-Z) $$(PNR_RUN) flow/$(1)/abstract.tcl 2>&1 \
	  | tee build/$(1)/logs/abstract_$$*.log
endef
$(eval $(call partition_views,lane,$(LANE_SDC)))
$(eval $(call partition_views,voxel,$(VOXEL_SDC)))

# Supply feed points of the top, from its routed straps
TOP_FEED_PITCH := 10.8
build/top/power_sources.toml: build/top/final.odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def build/top/final.def --pitch $(TOP_FEED_PITCH) --out $@

.PHONY: power-sources
power-sources: build/top/power_sources.toml
	cp $< signoff/gemlik_vms_sources.toml
