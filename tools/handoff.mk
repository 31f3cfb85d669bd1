# Hand-off views that the router writes

# Constraints of each mode, as read on each routed level
# $(1) revision, $(2) level, $(3) mode
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(2)/$(call handoff_design,$(2))_$(3).sdc: $(HANDOFF_WORK)/$(1)_$(2).stamp
	@mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	set -o pipefail; HANDOFF_LEVEL=$(2) HANDOFF_DB=$(call handoff_source,$(1),$(2))/final.odb \
	  HANDOFF_SPEF=$(call handoff_source,$(1),$(2))/final.spef HANDOFF_MACRO_LIBS="$(call handoff_macro_libs,$(1),$(2))" \
	  $(call handoff_level_env,$(2))_NETLIST=$(call handoff_source,$(1),$(2))/final.v \
	  $(call handoff_level_env,$(2))_SDC=constraints/$(call handoff_design,$(2))_$(3).sdc HANDOFF_OUT=$$@.partial \
	  $(PNR_RUN) flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/$(1)_$(2)_$(3).log
	mv $$@.partial $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(filter-out $(if $(filter revb,$(revision)),voxel),$(HANDOFF_LEVELS)),\
	$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(revision),$(level),$(mode))))))

# One session of the top's views
# The top is modelled from its functional SDC at one corner alone, as the
# partitions are, and each corner's session writes into a folder of its own.
# $(1) revision, $(2) corner
define handoff_top_session
	@mkdir -p $(HANDOFF_WORK)/logs
	set -o pipefail; HANDOFF_CORNER=$(shell echo $(2) | tr a-z A-Z) HANDOFF_DB=$(call handoff_source,$(1),top)/final.odb \
	  HANDOFF_MACRO_LIBS="$(call handoff_partition_libs,$(1),$(2))" HANDOFF_STAGE_DIR=$(HANDOFF_WORK)/$(1)_top_$(2) \
	  TOP_NETLIST=$(call handoff_source,$(1),top)/final.v TOP_SDC=constraints/gemlik_vms_func.sdc \
	  $(PNR_RUN) flow/handoff/top_views.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/$(1)_top_$(2).log
endef

# Top level LEF and Liberty, the LEF from the slow session
# $(1) revision
define handoff_top_views
$(HANDOFF_DIR)/$(1)/top/gemlik_vms.lef: $(HANDOFF_WORK)/$(1)_top.stamp
	$$(call handoff_top_session,$(1),ss)
	@mkdir -p $$(@D)
	cp $(HANDOFF_WORK)/$(1)_top_ss/views/gemlik_vms.lef $$@

$(HANDOFF_DIR)/$(1)/top/gemlik_vms_ss.lib: $(HANDOFF_DIR)/$(1)/top/gemlik_vms.lef
	cp $(HANDOFF_WORK)/$(1)_top_ss/views/gemlik_vms_ss.lib $$@

$(HANDOFF_DIR)/$(1)/top/gemlik_vms_%.lib: $(HANDOFF_WORK)/$(1)_top.stamp
	$$(call handoff_top_session,$(1),$$*)
	@mkdir -p $$(@D)
	cp $(HANDOFF_WORK)/$(1)_top_$$*/views/gemlik_vms_$$*.lib $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top_views,$(revision))))
