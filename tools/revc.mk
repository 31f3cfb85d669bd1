# Equivalence of revision C's voxel partition with the patched RTL, and the change
# script on bad inputs

# The job is built as revision B's are (tools/eco.mk): the reference comes from the
# patched sources, and the hints are the stages of both syntheses, since the layout
# keeps revision A's names while its changed logic follows revision C.
# $(1) netlist, $(2) job folder
define equiv_revc_job
	@echo "equiv: $(1) against the patched RTL of gemlik_voxel"
	rm -rf $(2)
	mkdir -p $(2)/in
	$(PYTHON) tools/equiv_netlist.py $(1) $(2)/in/netlist.v scan_out
	cp -r $(BUILD)/voxel/hints $(2)/in/hints_start
	cp -r $(BUILD)/revc/voxel/hints $(2)/in/hints
	$(SYNTH) ref --top gemlik_voxel $(addprefix --lib ,$(LIBERTY_SS)) --remove-port scan_out \
	  --findings $(2)/in/findings.txt -o $(2)/in/reference.v $(call level_files,gemlik_voxel_revc)
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt; then golden_x=dont_care; fi; \
	echo "equiv: golden_x $$golden_x"; \
	sed -e 's|@TOP@|gemlik_voxel|' \
	  -e "s|@LIBERTY@|$(call quoted_list,$(LIBERTY_SS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(call level_clocks,gemlik_voxel_revc))|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e "s|^hints: \['in/hints'\]|hints: ['in/hints_start', 'in/hints']|" \
	  tools/eqcheck.yaml.in > $(2)/job.yaml
	@grep -q "in/hints_start" $(2)/job.yaml || { echo "equiv: no hints line to extend in tools/eqcheck.yaml.in"; exit 1; }
endef

$(BUILD)/revc/voxel/equiv/passed: $(BUILD)/revc/voxel/final.v $(BUILD)/revc/voxel/synth.v tools/eqcheck.yaml.in \
	tools/equiv_netlist.py
	$(call equiv_revc_job,$(BUILD)/revc/voxel/final.v,$(@D))
	cd -P $(@D) && $(EQUIV) --config job.yaml
	touch $@

# Revision A's partition against the patched RTL must come out not equivalent, exit 1.
$(BUILD)/revc/voxel/equiv_fault/failed: $(BUILD)/voxel/final.v $(BUILD)/revc/voxel/synth.v tools/eqcheck.yaml.in \
	tools/equiv_netlist.py
	$(call equiv_revc_job,$(BUILD)/voxel/final.v,$(@D))
	cd -P $(@D) && { $(EQUIV) --config job.yaml; status=$$?; }; \
	if [ $$status -eq 1 ]; then echo "equiv: revision A is not equivalent, as it must not be"; \
	else echo "equiv: revision A against the patched RTL ended with exit $$status, not 1"; exit 1; fi
	touch $@

.PHONY: equiv-revc equiv-revc-fault eco-fault-revc
equiv-revc: $(BUILD)/revc/voxel/equiv/passed
equiv-revc-fault: $(BUILD)/revc/voxel/equiv_fault/failed

# The change script on bad inputs, each in a folder of its own whose build/voxel holds
# the bad database, and each must stop with the message of what it misses: a voxel
# partition whose voxel_closed has lost its inverter, and revision C's own partition,
# on which the change was made already.
ECO_FAULT_REVC ?= $(BUILD)/revc/faults/eco

# $(1) case, $(2) database, $(3) netlist, $(4) SDC, $(5) message
define eco_fault_revc_case
	@echo "eco fault: $(1)"
	rm -rf $(ECO_FAULT_REVC)/$(1)
	mkdir -p $(ECO_FAULT_REVC)/$(1)/build/voxel
	ln -s $(CURDIR)/flow $(ECO_FAULT_REVC)/$(1)/flow
	ln -s $(abspath $(2)) $(ECO_FAULT_REVC)/$(1)/build/voxel/final.odb
	! (cd $(ECO_FAULT_REVC)/$(1) && ECO_DIR=out VOXEL_NETLIST=$(abspath $(3)) \
	  VOXEL_SDC=$(abspath $(4)) $(PNR_RUN) flow/eco/voxel_revc.tcl) \
	  > $(ECO_FAULT_REVC)/$(1).log 2>&1
	grep -E '$(5)' $(ECO_FAULT_REVC)/$(1).log
	test ! -e $(ECO_FAULT_REVC)/$(1)/out/final.odb
endef

eco-fault-revc:
	@for input in build/voxel/final.odb build/voxel/final.v $(BUILD)/revc/voxel/final.odb $(BUILD)/revc/voxel/final.v; do \
	  test -f $$input || { echo "eco fault: $$input is missing, revisions A and C are not built"; exit 1; }; done
	@mkdir -p $(ECO_FAULT_REVC)
	@echo "eco fault: $(ECO_FAULT_REVC)/voxel_no_inverter.odb, the voxel partition without the inverter on voxel_closed"
	FAULT_DB=build/voxel/final.odb FAULT_REGISTER='u_refill.voxel_closed' FAULT_PIN=QN FAULT_MASTER='INV*' \
	  FAULT_OUT=$(ECO_FAULT_REVC)/voxel_no_inverter.odb $(PNR_RUN) flow/handoff/remove_cells.tcl
	$(call eco_fault_revc_case,voxel_no_inverter,$(ECO_FAULT_REVC)/voxel_no_inverter.odb,build/voxel/final.v,\
	  constraints/gemlik_voxel_func.sdc,eco: voxel_closed drives 0 inverters)
	$(call eco_fault_revc_case,voxel_twice,$(BUILD)/revc/voxel/final.odb,$(BUILD)/revc/voxel/final.v,\
	  constraints/gemlik_voxel_func.sdc,eco: voxel_closed reaches , not the pass registers alone)
	@echo "eco fault: the change script stopped on each bad input"
