# Equivalence of revision B's layouts with the patched RTL

# Each job runs as the jobs of tools.mk do, with the reference written from the
# patched sources. The hints are the stages of both syntheses, because the layout
# keeps revision A's cell and net names while its changed logic follows revision
# B. With revision B's stages alone no relation between the top's registers was
# found (exit 2), and with revision A's alone its three changed registers stayed
# open. At the top the partitions are black boxes, compared at their pins. With
# two clocks the checker's control rule is off, so crossings rest on the
# sign-off's own check, and both resets are named, without which no relation
# between the registers is found either.
level_resets = $(shell $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(", ".join("%s: %d" % (reset["port"], reset["active"] == "high") \
  for reset in [design["reset"]] + design.get("more_resets", [])))' designs/$(1).json)

# $(1) level, $(2) design, $(3) black boxes, $(4) netlist, $(5) job folder
define equiv_revb_job
	@echo "equiv: $(4) against the patched RTL of $(2)"
	rm -rf $(5)
	mkdir -p $(5)/in
	$(PYTHON) tools/equiv_netlist.py $(4) $(5)/in/netlist.v scan_out
	cp -r $(BUILD)/$(1)/hints $(5)/in/hints_start
	cp -r $(BUILD)/revb/$(1)/hints $(5)/in/hints
	$(SYNTH) ref --top $(2) $(addprefix --lib ,$(LIBERTY_SS)) $(addprefix --blackbox ,$(3)) --remove-port scan_out \
	  --findings $(5)/in/findings.txt -o $(5)/in/reference.v $(call level_files,$(2)_revb)
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(5)/in/findings.txt; then golden_x=dont_care; fi; \
	echo "equiv: golden_x $$golden_x"; \
	sed -e 's|@TOP@|$(2)|' \
	  -e "s|@LIBERTY@|$(call quoted_list,$(LIBERTY_SS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(call level_clocks,$(2)_revb))|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e "s|^hints: \['in/hints'\]|hints: ['in/hints_start', 'in/hints']|" \
	  tools/eqcheck.yaml.in > $(5)/job.yaml
	@grep -q "in/hints_start" $(5)/job.yaml || { echo "equiv: no hints line to extend in tools/eqcheck.yaml.in"; exit 1; }
	@if [ -n "$(3)" ]; then echo "control_rule: off"; echo "reset: {$(call level_resets,$(2)_revb)}"; echo "reset_cycles: 8"; fi >> $(5)/job.yaml
endef

# $(1) level, $(2) design, $(3) black boxes
define equiv_revb
$(BUILD)/revb/$(1)/equiv/passed: $(BUILD)/revb/$(1)/final.v $(BUILD)/revb/$(1)/synth.v tools/eqcheck.yaml.in tools/equiv_netlist.py
	$$(call equiv_revb_job,$(1),$(2),$(3),$(BUILD)/revb/$(1)/final.v,$$(@D))
	cd -P $$(@D) && $(EQUIV) --config job.yaml
	touch $$@

# Revision A's layout against the patched RTL must come out not equivalent, exit 1.
$(BUILD)/revb/$(1)/equiv_fault/failed: $(BUILD)/$(1)/final.v $(BUILD)/revb/$(1)/synth.v tools/eqcheck.yaml.in tools/equiv_netlist.py
	$$(call equiv_revb_job,$(1),$(2),$(3),$(BUILD)/$(1)/final.v,$$(@D))
	cd -P $$(@D) && { $(EQUIV) --config job.yaml; status=$$$$?; }; \
	if [ $$$$status -eq 1 ]; then echo "equiv: revision A is not equivalent, as it must not be"; \
	else echo "equiv: revision A against the patched RTL ended with exit $$$$status, not 1"; exit 1; fi
	touch $$@

.PHONY: equiv-revb-$(1) equiv-revb-$(1)-fault
equiv-revb-$(1): $(BUILD)/revb/$(1)/equiv/passed
equiv-revb-$(1)-fault: $(BUILD)/revb/$(1)/equiv_fault/failed
endef
$(eval $(call equiv_revb,lane,gemlik_lane,))
$(eval $(call equiv_revb,top,gemlik_vms,gemlik_lane gemlik_voxel))

.PHONY: equiv-revb equiv-revb-fault
equiv-revb: equiv-revb-lane equiv-revb-top
equiv-revb-fault: equiv-revb-lane-fault equiv-revb-top-fault
