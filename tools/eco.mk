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

# Change scripts on bad inputs
# Each script runs unchanged from a folder of its own, whose build/ holds the bad
# database in the place of revision A's, and must stop with the message of the
# structure that it misses. The bad lane lacks leaf 3's refill comparator and the
# bad top the gate before ahb_hreadyout, and the voxel partition stands in for a
# level of the wrong kind. The lane itself cannot stand in for the top, because
# the top's session has no view of the SRAMs and stops at the constraints first.
ECO_FAULT ?= $(BUILD)/revb/faults/eco
ECO_FAULT_INPUTS := build/lane/final.odb build/lane/final.v build/lane/views/gemlik_lane.lef build/voxel/final.odb \
	build/voxel/final.v build/voxel/views/gemlik_voxel_ss.lib build/top/final.odb build/top/final.v

# Write a copy of a database without the cells of a master on a register's pin
# $(1) database, $(2) register, $(3) pin, $(4) master, $(5) copy
define eco_fault_database
	@echo "eco fault: $(5), $(1) without its $(4) on $(2)/$(3)"
	FAULT_DB=$(1) FAULT_REGISTER='$(2)' FAULT_PIN=$(3) FAULT_MASTER='$(4)' FAULT_OUT=$(5) \
	  $(PNR_RUN) flow/handoff/remove_cells.tcl
endef

# Run a change script on a database and pass only when it stops with its message
# $(1) case, $(2) level of the script, $(3) database, $(4) netlist, $(5) SDC, $(6) message
define eco_fault_case
	@echo "eco fault: $(1)"
	rm -rf $(ECO_FAULT)/$(1)
	mkdir -p $(ECO_FAULT)/$(1)/build/$(2) $(ECO_FAULT)/$(1)/build/lane $(ECO_FAULT)/$(1)/build/voxel
	ln -s $(CURDIR)/flow $(ECO_FAULT)/$(1)/flow
	ln -s $(CURDIR)/build/lane/views $(ECO_FAULT)/$(1)/build/lane/views
	ln -s $(CURDIR)/build/voxel/views $(ECO_FAULT)/$(1)/build/voxel/views
	ln -s $(abspath $(3)) $(ECO_FAULT)/$(1)/build/$(2)/final.odb
	! (cd $(ECO_FAULT)/$(1) && ECO_DIR=out LANE_VIEWS=build/lane/views \
	  $(if $(filter lane,$(2)),LANE,TOP)_NETLIST=$(abspath $(4)) $(if $(filter lane,$(2)),LANE,TOP)_SDC=$(abspath $(5)) \
	  $(PNR_RUN) flow/eco/$(2)_revb.tcl) > $(ECO_FAULT)/$(1).log 2>&1
	grep -E '$(6)' $(ECO_FAULT)/$(1).log
	test ! -e $(ECO_FAULT)/$(1)/out/final.odb
endef

.PHONY: eco-fault
eco-fault:
	@for input in $(ECO_FAULT_INPUTS); do \
	  test -f $$input || { echo "eco fault: $$input is missing, revision A is not built"; exit 1; }; done
	@mkdir -p $(ECO_FAULT)
	$(call eco_fault_database,build/lane/final.odb,g_leaf[3].u_leaf.occupancy[6],QN,OA331*,$(ECO_FAULT)/lane_no_comparator.odb)
	$(call eco_fault_case,lane_no_comparator,lane,$(ECO_FAULT)/lane_no_comparator.odb,build/lane/final.v,\
	  constraints/gemlik_lane_func.sdc,eco: leaf 3 has no OA331 over occupancy\[7:5\])
	$(call eco_fault_case,lane_on_voxel,lane,build/voxel/final.odb,build/voxel/final.v,\
	  constraints/gemlik_voxel_func.sdc,eco: register g_leaf\[0\]\.u_leaf\.occupancy\[0\] not found)
	$(call eco_fault_database,build/top/final.odb,u_ahb_regs.ahb_hreadyout,D,NAND2*,$(ECO_FAULT)/top_no_ready_gate.odb)
	$(call eco_fault_case,top_no_ready_gate,top,$(ECO_FAULT)/top_no_ready_gate.odb,build/top/final.v,\
	  constraints/gemlik_vms_func.sdc,eco: u_ahb_regs\.ahb_hreadyout\S*/D is not driven by NAND2)
	$(call eco_fault_case,top_on_voxel,top,build/voxel/final.odb,build/voxel/final.v,\
	  constraints/gemlik_voxel_func.sdc,eco: register u_ahb_regs\.ahb_hresp not found)
	@echo "eco fault: each change script stopped on its bad inputs"
