# Speed grade 8533: equivalence with revision B and of the grade's netlists

include tools/tools.mk

PYTHON ?= python3
YOSYS ?= yosys

GRADE_EQUIV_ROOT ?= $(BUILD)
GRADE_REF_SRC := $(BUILD)/revb/src
GRADE_MODELS := tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv
GRADE_FAULT_PATCH := tests/faults/grade_divider_borrow.patch

grade_json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Levels
# Revision B's patched tree holds revision A's RTL with revision B's patches, so
# its lane and voxel sources are revision A's file lists under that tree.
grade_dir_lane := lane_8533
grade_dir_voxel := voxel_8533
grade_dir_vms := top_8533
grade_boxes_vms := gemlik_lane gemlik_voxel
grade_macros := fakeregfile_128x64
grade_ref_files_lane = $(addprefix $(GRADE_REF_SRC)/,$(call grade_json_files,designs/gemlik_lane.json))
grade_ref_files_voxel = $(addprefix $(GRADE_REF_SRC)/,$(call grade_json_files,designs/gemlik_voxel.json))
grade_ref_files_vms = $(call grade_json_files,designs/gemlik_vms_revb.json)

# Job of a netlist against a reference
# As in tools.mk, the checker runs in the physical folder with its inputs one
# folder below. At the top the partitions are black boxes compared at their
# pins, and with two clocks the job takes eco.mk's control rule and resets.
# $(1) top, $(2) netlist, $(3) hints, $(4) reference sources, $(5) design
# description for the clocks and resets, $(6) black boxes, $(7) job folder
define grade_equiv_job
	rm -rf $(7)
	mkdir -p $(7)/in
	$(PYTHON) tools/equiv_netlist.py $(2) $(7)/in/netlist.v scan_out
	cp -r $(3) $(7)/in/hints
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(LIBERTY_SS)) $(addprefix --blackbox ,$(6)) --remove-port scan_out \
	  --findings $(7)/in/findings.txt -o $(7)/in/reference.v $(4)
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(7)/in/findings.txt; then golden_x=dont_care; fi; \
	echo "equiv: golden_x $$golden_x"; \
	sed -e 's|@TOP@|$(1)|' \
	  -e "s|@LIBERTY@|$(call quoted_list,$(LIBERTY_SS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(call level_clocks,$(5)))|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yaml.in > $(7)/job.yaml
	@if [ -n "$(6)" ]; then echo "control_rule: off"; echo "reset: {$(call level_resets,$(5))}"; echo "reset_cycles: 8"; fi >> $(7)/job.yaml
endef

# Synthesis of the grade's RTL for the comparison with revision B
# $(1) level, $(2) design description, $(3) job folder
define grade_synth
	@test -f $(GRADE_REF_SRC)/applied || { echo "equiv: revision B's sources are missing, run make revb-src"; exit 1; }
	@echo "equiv: synthesis of $(2) into $(3)/synth"
	rm -rf $(3)
	mkdir -p $(3)/synth
	set -o pipefail; LIBERTY="$(LIBERTY_SS)" $(SYNTH) --run-record $(3)/synth/synth.run.json $(SYNTH_SCRIPT) $(2) \
	  constraints/gemlik_$(1)_8533_func.sdc $(3)/synth $(grade_boxes_$(1)) > $(3)/synth.log 2>&1 \
	  || { tail -20 $(3)/synth.log; exit 1; }
endef

# Register pairs of two RTL sources
# Registers pair by their names in both sources, which must hold the same set,
# and each pair's next state is proved equal, given all pairs equal a clock
# before. The checker's own pairing (registers: paired) stops at x in the
# sources, which needs golden_x: dont_care, and at clock gates, so the open
# tools prove this part. The SRAM macros and, at the top, the partitions are
# cut at their pins: their outputs become inputs that both sources share, and
# their inputs are compared as outputs.
# $(1) top, $(2) sources, $(3) side, $(4) folder, $(5) black boxes
grade_yosys_read = read_slang --top $(1) --ignore-assertions --no-implicit-memories \
  $(addprefix --blackboxed-module ,$(5)) $(GRADE_MODELS) $(2); \
  hierarchy -top $(1); proc; flatten; async2sync; expose -evert $(addprefix t:,$(5)); opt_clean; \
  tee -q -o $(4)/$(3)_registers.txt select -list t:$$*dff* t:$$*ff* t:$$*dlatch*; \
  rename $(1) $(3); design -stash $(3)

grade_yosys_script = $(call grade_yosys_read,$(1),$(2),gold,$(4),$(5)); $(call grade_yosys_read,$(1),$(3),gate,$(4),$(5)); \
  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
  equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status -assert
grade_yosys_run = TMPDIR=/tmp $(YOSYS) -q -l $(4)/registers.log -p '$(call grade_yosys_script,$(1),$(2),$(3),$(4),$(5))' \
  > $(4)/registers.out 2>&1

define grade_registers
	@echo "equiv: register pairs of $(1) in $(4)"
	$(call grade_yosys_run,$(1),$(2),$(3),$(4),$(5)) || { grep -E 'ERROR|unproven' $(4)/registers.log | tail -20; exit 1; }
	@sort -o $(4)/gold_registers.txt $(4)/gold_registers.txt && sort -o $(4)/gate_registers.txt $(4)/gate_registers.txt
	@gold=$$(wc -l < $(4)/gold_registers.txt); \
	test $$gold -gt 0 || { echo "equiv: no register read from revision B's $(1)"; exit 1; }; \
	if ! cmp -s $(4)/gold_registers.txt $(4)/gate_registers.txt; then \
	  echo "equiv: the register sets differ"; diff $(4)/gold_registers.txt $(4)/gate_registers.txt | head -20; exit 1; fi; \
	echo "equiv: $$gold register words pair by name, $$(grep -o '[0-9]* are proven' $(4)/registers.log | tail -1)"
endef

# The grade's RTL against revision B's, per level
# The grade's side is synthesized by the flow's script, which keeps registers
# by name and polarity, and the netlist is proved against revision B's
# reference from reset. The register pairs are then proved on both sources.
define grade_rtl
$(GRADE_EQUIV_ROOT)/$(grade_dir_$(1))/equiv_rtl/passed: designs/gemlik_$(1)_8533.json \
	$(call grade_json_files,designs/gemlik_$(1)_8533.json) constraints/gemlik_$(1)_8533_func.sdc \
	$(SYNTH_SCRIPT) $(GRADE_MODELS) tools/eqcheck.yaml.in tools/equiv_netlist.py tools/grade.mk
	$$(call grade_synth,$(1),designs/gemlik_$(1)_8533.json,$$(@D))
	@echo "equiv: gemlik_$(1) of the grade against revision B's RTL"
	$$(call grade_equiv_job,gemlik_$(1),$$(@D)/synth/synth.v,$$(@D)/synth/hints,$$(grade_ref_files_$(1)),gemlik_$(1)_8533,$(grade_boxes_$(1)),$$(@D)/job)
	cd -P $$(@D)/job && $(EQUIV) --config job.yaml
	$$(call grade_registers,gemlik_$(1),$$(grade_ref_files_$(1)),$$(call grade_json_files,designs/gemlik_$(1)_8533.json),$$(@D),$(grade_macros) $(grade_boxes_$(1)))
	touch $$@

.PHONY: equiv-8533-rtl-$(1)
equiv-8533-rtl-$(1): $(GRADE_EQUIV_ROOT)/$(grade_dir_$(1))/equiv_rtl/passed
endef
$(foreach level,lane voxel vms,$(eval $(call grade_rtl,$(level))))


# The grade's netlists against the grade's RTL, as tools.mk does for each stage
# $(1) level, $(2) stage
define grade_stage
$(GRADE_EQUIV_ROOT)/$(1)_8533/equiv/$(2)/passed: $(sort $(BUILD)/$(1)_8533/$(2).v $(BUILD)/$(1)_8533/synth.v) \
	designs/gemlik_$(1)_8533.json $(call grade_json_files,designs/gemlik_$(1)_8533.json) tools/eqcheck.yaml.in \
	tools/equiv_netlist.py tools/grade.mk
	@echo "equiv: gemlik_$(1) $(2).v of the grade against its RTL"
ifneq ($(2),synth)
	@test $(BUILD)/$(1)_8533/$(2).v -nt $(BUILD)/$(1)_8533/synth.v || \
	  { echo "equiv: $(2).v is older than synth.v, lay out gemlik_$(1) of the grade again"; exit 1; }
endif
	$$(call grade_equiv_job,gemlik_$(1),$(BUILD)/$(1)_8533/$(2).v,$(BUILD)/$(1)_8533/hints,$$(call grade_json_files,designs/gemlik_$(1)_8533.json),gemlik_$(1)_8533,,$$(@D))
	cd -P $$(@D) && $(EQUIV) --config job.yaml
	touch $$@

.PHONY: equiv-$(1)_8533$(if $(filter synth,$(2)),,-$(2))
equiv-$(1)_8533$(if $(filter synth,$(2)),,-$(2)): $(GRADE_EQUIV_ROOT)/$(1)_8533/equiv/$(2)/passed
endef
$(foreach level,lane voxel,$(foreach stage,synth place final,$(eval $(call grade_stage,$(level),$(stage)))))

.PHONY: equiv-8533
equiv-8533: equiv-lane_8533 equiv-voxel_8533

# The divider alone against revision B's
# The voxel partition's job proves the grade's divider inside the partition,
# where a fault ended with no answer (exit 2) after 15 minutes, since a trace
# must run the whole pipeline. Alone the divider's inputs reach each stage at
# once, so a fault comes out as not equivalent within seconds. The unit is
# synthesized with the flow's register rules, without clock gates.
# $(1) divider source, $(2) job folder
define grade_divider_job
	@test -f $(GRADE_REF_SRC)/applied || { echo "equiv: revision B's sources are missing, run make revb-src"; exit 1; }
	@echo "equiv: voxel_divider from $(1) against revision B's, in $(2)"
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH) -e "set_thread_count $(TOOL_THREADS)" "foreach lib {$(LIBERTY_SS)} { read_liberty \$$lib }" \
	  "set_register_policy keep" "set_keep_registers" "set_design_rules -same_polarity" "set_reset_inputs rst_n" \
	  "read_rtl -top voxel_divider -ignore_assertions {rtl_8533/gemlik_pkg.sv $(1)}" \
	  "synthesize -stages $(2)/stages" "write_hints $(2)/in/hints" "write_netlist -flat -paths $(2)/in/netlist.v" \
	  > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	$(SYNTH) ref --top voxel_divider $(addprefix --lib ,$(LIBERTY_SS)) --findings $(2)/in/findings.txt \
	  -o $(2)/in/reference.v $(GRADE_REF_SRC)/rtl/gemlik_pkg.sv $(GRADE_REF_SRC)/rtl/voxel_divider.sv
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt; then golden_x=dont_care; fi; \
	echo "equiv: golden_x $$golden_x"; \
	sed -e 's|@TOP@|voxel_divider|' -e "s|@LIBERTY@|$(call quoted_list,$(LIBERTY_SS))|" -e "s|@CLOCKS@|'clk'|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e '/^constants:/d' tools/eqcheck.yaml.in > $(2)/job.yaml
endef

$(GRADE_EQUIV_ROOT)/voxel_8533/equiv_divider/passed: rtl_8533/voxel_divider.sv rtl_8533/gemlik_pkg.sv \
	tools/eqcheck.yaml.in tools/grade.mk
	$(call grade_divider_job,rtl_8533/voxel_divider.sv,$(@D))
	cd -P $(@D) && $(EQUIV) --config job.yaml
	touch $@

.PHONY: equiv-8533-rtl-divider equiv-8533-rtl
equiv-8533-rtl-divider: $(GRADE_EQUIV_ROOT)/voxel_8533/equiv_divider/passed
equiv-8533-rtl: equiv-8533-rtl-lane equiv-8533-rtl-voxel equiv-8533-rtl-vms equiv-8533-rtl-divider

# Checks on a bad divider
# The fault patch drops one borrow of every quotient step. The divider alone
# must come out not equivalent to revision B's (exit 1), and the voxel
# partition's register pairs must stay unproved.
GRADE_FAULT_DIR := $(GRADE_EQUIV_ROOT)/voxel_8533/fault
GRADE_FAULT_DIVIDER := $(GRADE_FAULT_DIR)/src/rtl_8533/voxel_divider.sv
GRADE_FAULT_FILES = $(patsubst rtl_8533/voxel_divider.sv,$(GRADE_FAULT_DIVIDER),\
	$(call grade_json_files,designs/gemlik_voxel_8533.json))

$(GRADE_FAULT_DIVIDER): $(GRADE_FAULT_PATCH) rtl_8533/voxel_divider.sv
	@echo "equiv: the grade's divider with $(GRADE_FAULT_PATCH)"
	rm -rf $(GRADE_FAULT_DIR)/src
	mkdir -p $(@D)
	cp rtl_8533/voxel_divider.sv $@
	patch -p1 -d $(GRADE_FAULT_DIR)/src --no-backup-if-mismatch < $(GRADE_FAULT_PATCH)

$(GRADE_FAULT_DIR)/failed: $(GRADE_FAULT_DIVIDER) $(GRADE_MODELS) tools/eqcheck.yaml.in tools/grade.mk
	$(call grade_divider_job,$(GRADE_FAULT_DIVIDER),$(GRADE_FAULT_DIR)/divider)
	cd -P $(GRADE_FAULT_DIR)/divider && { $(EQUIV) --config job.yaml; status=$$?; }; \
	if [ $$status -eq 1 ]; then echo "equiv: the bad divider is not equivalent, as it must not be"; \
	else echo "equiv: the bad divider ended with exit $$status, not 1"; exit 1; fi
	@echo "equiv: register pairs of the voxel partition with the bad divider"
	rm -rf $(GRADE_FAULT_DIR)/registers
	mkdir -p $(GRADE_FAULT_DIR)/registers
	@if $(call grade_yosys_run,gemlik_voxel,$(grade_ref_files_voxel),$(GRADE_FAULT_FILES),$(GRADE_FAULT_DIR)/registers,$(grade_macros)); then \
	  echo "equiv: the bad divider's register pairs were proved"; exit 1; fi; \
	log=$(GRADE_FAULT_DIR)/registers/registers.log; \
	grep -q "ERROR: Found [0-9]* unproven .equiv cells in 'equiv_status -assert'" $$log || \
	  { echo "equiv: the register run on the bad divider stopped early"; tail -5 $$log; exit 1; }; \
	grep -E '^ +Unproven ' $$log | head -3; \
	echo "equiv: $$(grep -o 'Found [0-9]* unproven .equiv cells in .equiv_status' $$log | grep -o '[0-9]*') register pair points stay unproved, as they must"
	touch $@

.PHONY: equiv-8533-rtl-fault
equiv-8533-rtl-fault: $(GRADE_FAULT_DIR)/failed
