# Gemlik-VMS synthesis

# Slow-corner Liberty
# RVT comes first, because the layout takes its flops and clock buffers from
# the first Vt. The leaf SRAM comes last, since the first file sets the units.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_VTS := RVT LVT SLVT
KIT_GROUPS := INVBUF SIMPLE AO OA SEQ
LIBERTY_SS := $(foreach vt,$(KIT_VTS),$(foreach group,$(KIT_GROUPS),$(firstword $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
  $(KIT_LIB_DIR)/fakeregfile_128x64.lib

# Design descriptions
design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join($(2)))' designs/$(1).json)
level_files = $(call design_field,$(1),json.load(open(sys.argv[1]))["files"])
level_clocks = $(call design_field,$(1),clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"])

# Levels
synth_design_lane := gemlik_lane
synth_design_voxel := gemlik_voxel
synth_design_top := gemlik_vms
synth_boxes_top := gemlik_lane gemlik_voxel

# Netlist of a level
define synth_level
# The netlist is made again when the content of an input changes, not its date.
$(BUILD)/$(1)/synth.stamp: FORCE
	@$$(STAMP) $$@ designs/$(2).json $(call level_files,$(2)) constraints/$(2)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk mk/synth.mk

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $$(@D)
	@echo "synth: $(2) into $$(@D)"
	set -o pipefail; LIBERTY="$$(LIBERTY_SS)" $$(SYNTH_RUN) designs/$(2).json constraints/$(2)_func.sdc $$(@D) $(synth_boxes_$(1)) 2>&1 | tee $$(@D)/synth.log

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level),$(synth_design_$(level)))))

.PHONY: synth
synth: $(addprefix synth-,$(LEVELS))

# Constraint check of a level
# Each mode's SDC is read on the netlist, and a name that matches nothing,
# a missing delay or an unconstrained endpoint fails.
define sdc_check
$(BUILD)/$(1)/sdc_$(3).txt: $(BUILD)/$(1)/synth.v constraints/$(2)_$(3).sdc constraints/check_sdc.tcl
	@echo "sdc: $(2) $(3) mode"
	set -o pipefail; LIBERTY="$$(LIBERTY_SS)" DESIGN=$(2) SDC=constraints/$(2)_$(3).sdc REPORT=$$@.part \
	  NETLIST="$(if $(synth_boxes_$(1)),$(BUILD)/$(1)/blackboxes.v) $(BUILD)/$(1)/synth.v" \
	  $$(PNR_RUN) constraints/check_sdc.tcl 2>&1 | tee $$@.log
	mv $$@.part $$@

.PHONY: sdc-$(1)-$(3)
sdc-$(1)-$(3): $(BUILD)/$(1)/sdc_$(3).txt
endef
$(foreach level,$(LEVELS),$(foreach mode,func shift,$(eval $(call sdc_check,$(level),$(synth_design_$(level)),$(mode)))))

.PHONY: sdc
sdc: $(foreach level,$(LEVELS),sdc-$(level)-func sdc-$(level)-shift)
