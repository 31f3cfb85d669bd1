# Gemlik-VMS tools

# Include once
# Other make includes pull this file in as well, to run on their own.
ifndef TOOLS_MK
TOOLS_MK := 1

# Tools
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
TOOL_THREADS := 4

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT)

# Timing reads of a netlist
PNR_RUN = $(PNR) -exit

# Simulation
SIM_RUN = $(SIM) sim

# Quoted lists for job files
comma := ,
quoted_list = $(subst ' ','$(comma) ',$(foreach item,$(1),'$(item)'))

# Equivalence of a level's netlist with its RTL
# The checker refuses inputs in its own folder and paths through links, so
# each job runs in the physical build folder with its inputs one folder
# below. Scan outputs are tied off in the RTL and rewired in the layout, so
# both sides lose them. Where the reference holds an x, the netlist may take
# any value there.
EQUIV_LEVELS := lane voxel
EQUIV_STAGES := synth place final

define equiv_stage
$(BUILD)/$(1)/equiv/$(2)/passed: $(sort $(BUILD)/$(1)/$(2).v $(BUILD)/$(1)/synth.v) tools/eqcheck.yaml.in tools/equiv_netlist.py
	@echo "equiv: gemlik_$(1) $(2).v against its RTL"
ifneq ($(2),synth)
	@test $(BUILD)/$(1)/$(2).v -nt $(BUILD)/$(1)/synth.v || \
	  { echo "equiv: $(2).v is older than synth.v, lay out gemlik_$(1) again"; exit 1; }
endif
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$$(PYTHON) tools/equiv_netlist.py $(BUILD)/$(1)/$(2).v $$(@D)/in/netlist.v scan_out
	cp -r $(BUILD)/$(1)/hints $$(@D)/in/hints
	$(SYNTH) ref --top gemlik_$(1) $$(addprefix --lib ,$$(LIBERTY_SS)) --remove-port scan_out \
	  --findings $$(@D)/in/findings.txt -o $$(@D)/in/reference.v $$(call level_files,gemlik_$(1))
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$(@D)/in/findings.txt; then golden_x=dont_care; fi; \
	echo "equiv: golden_x $$$$golden_x"; \
	sed -e 's|@TOP@|gemlik_$(1)|' \
	  -e "s|@LIBERTY@|$$(call quoted_list,$$(LIBERTY_SS))|" \
	  -e "s|@CLOCKS@|$$(call quoted_list,$$(call level_clocks,gemlik_$(1)))|" \
	  -e "s|@GOLDEN_X@|$$$$golden_x|" tools/eqcheck.yaml.in > $$(@D)/job.yaml
	cd -P $$(@D) && $(EQUIV) --config job.yaml
	touch $$@

.PHONY: equiv-$(1)$(if $(filter synth,$(2)),,-$(2))
equiv-$(1)$(if $(filter synth,$(2)),,-$(2)): $(BUILD)/$(1)/equiv/$(2)/passed
endef
$(foreach level,$(EQUIV_LEVELS),$(foreach stage,$(EQUIV_STAGES),$(eval $(call equiv_stage,$(level),$(stage)))))

.PHONY: equiv
equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

# Simulator runs
include tools/sim.mk
include tools/eco.mk

endif
