# Revision B, metal-only change

include tools/tools.mk

PYTHON ?= python3
KLAYOUT ?= klayout
STAMP := $(PYTHON) scripts/stamp.py

REVB := build/revb
REVB_SRC := $(REVB)/src
REVB_PATCHES := eco/revb_refill_free.patch eco/revb_ahb_error.patch eco/revb_bench.patch
REVB_TREES := rtl tb tests model designs
REVB_LANE_SDC := constraints/gemlik_lane_func.sdc
REVB_TOP_SDC := constraints/gemlik_vms_func.sdc
REVB_LANE_TCL := flow/eco/lane_revb.tcl flow/eco/eco.tcl flow/lane/setup.tcl flow/common/kit.tcl \
	flow/common/checks.tcl flow/common/scan.tcl flow/common/abstract.tcl
REVB_TOP_TCL := flow/eco/top_revb.tcl flow/eco/eco.tcl flow/top/setup.tcl flow/common/kit.tcl \
	flow/common/checks.tcl flow/common/scan.tcl
REVB_LANE_VIEWS := $(REVB)/lane/views/gemlik_lane.lef $(REVB)/lane/views/gemlik_lane_ss.lib \
	$(REVB)/lane/views/gemlik_lane_tt.lib $(REVB)/lane/views/gemlik_lane_ff.lib

# Revision A's routed levels are inputs, read through content stamps alone, so
# that no rule here can rebuild them. A missing one stops the stamp.
REVA_LANE := build/lane/final.odb build/lane/final.gds
REVA_TOP := build/top/final.odb build/top/final.gds build/lane/views/gemlik_lane.lef build/voxel/final.gds \
	build/voxel/views/gemlik_voxel.lef build/voxel/views/gemlik_voxel_ss.lib build/voxel/views/gemlik_voxel_ff.lib

.PHONY: revb revb-src revb-lane revb-top synth-revb-lane synth-revb-top views-revb-lane bench-revb FORCE

# Each level's target also synthesizes the patched RTL, which its sign-off reads.
revb: revb-lane revb-top
revb-src: $(REVB_SRC)/applied
synth-revb-lane: $(REVB)/lane/synth.v
synth-revb-top: $(REVB)/top/synth.v
revb-lane: $(REVB)/lane/final.gds views-revb-lane $(REVB)/lane/synth.v
views-revb-lane: $(REVB_LANE_VIEWS)
revb-top: $(REVB)/top/final.gds $(REVB)/top/synth.v

# Patched copy of the sources
# The copy is made again when a file that revision B builds or runs from changes,
# not on an edit of another bench.
REVB_INPUTS = $(shell find rtl model tests/cases tb/models -type f -not -name '*.pyc') \
	$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/gemlik_vms.json"))["bench"]["files"]))') \
	designs/gemlik_lane.json designs/gemlik_vms.json

$(REVB)/src.stamp: FORCE
	@$(STAMP) $@ $(REVB_INPUTS) $(REVB_PATCHES)

$(REVB_SRC)/applied: $(REVB)/src.stamp
	@echo "revb: patched sources in $(REVB_SRC)"
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r $(REVB_TREES) $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do patch -p1 -d $(REVB_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL, as for revision A
# $(1) level, $(2) design, $(3) black boxes
define revb_synth
$(REVB)/$(1)/synth.stamp: FORCE $(REVB_SRC)/applied
	@$$(STAMP) $$@ designs/$(2)_revb.json $$(call level_files,$(2)_revb) constraints/$(2)_func.sdc $$(SYNTH_SCRIPT) \
	  tools/tools.mk mk/synth.mk

$(REVB)/$(1)/synth.v: $(REVB)/$(1)/synth.stamp
	@mkdir -p $$(@D)
	@echo "synth: $(2) revision B into $$(@D)"
	set -o pipefail; LIBERTY="$$(LIBERTY_SS)" $$(SYNTH_RUN) designs/$(2)_revb.json constraints/$(2)_func.sdc $$(@D) $(3) \
	  2>&1 | tee $$(@D)/synth.log
endef
$(eval $(call revb_synth,lane,gemlik_lane,))
$(eval $(call revb_synth,top,gemlik_vms,gemlik_lane gemlik_voxel))

# Merge a routed level into GDS
# $(1) DEF, $(2) LEFs beyond the kit, $(3) GDS beyond the kit, $(4) log
define revb_gds
	set -o pipefail; $(KLAYOUT) -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef="$(KIT_LEFS) $(2)" -rd def_file=$(1) -rd gds="$(KIT_GDS) $(3)" -rd empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out=$@.partial 2>&1 | tee $(4)
	mv $@.partial $@
endef

# Lane partition
$(REVB)/lane/eco.stamp: FORCE
	@$(STAMP) $@ $(REVA_LANE) $(REVB_LANE_TCL) $(REVB_LANE_SDC)

$(REVB)/lane/final.odb: $(REVB)/lane/eco.stamp
	@echo "flow: lane revision B"
	@mkdir -p $(@D)/logs
	set -o pipefail; ECO_DIR=$(@D) LANE_NETLIST=build/lane/final.v LANE_SDC=$(REVB_LANE_SDC) \
	  $(PNR_RUN) flow/eco/lane_revb.tcl 2>&1 | tee $(@D)/logs/eco.log

$(REVB)/lane/final.def $(REVB)/lane/final.v $(REVB)/lane/final.spef: $(REVB)/lane/final.odb ;

$(REVB)/lane/final.gds: $(REVB)/lane/final.odb scripts/merge_gds.py
	@echo "flow: lane revision B GDS"
	$(call revb_gds,$(REVB)/lane/final.def,$(SRAM_LEF),,$(REVB)/lane/logs/gds.log)

# Each corner's view is written in a session of its own, the LEF in the slow one.
$(REVB)/lane/views/gemlik_lane.lef: $(REVB)/lane/final.odb
	set -o pipefail; ECO_DIR=$(REVB)/lane VIEW_CORNER=SS LANE_NETLIST=build/lane/final.v LANE_SDC=$(REVB_LANE_SDC) \
	  $(PNR_RUN) flow/eco/lane_revb.tcl 2>&1 | tee $(REVB)/lane/logs/abstract_ss.log

$(REVB)/lane/views/gemlik_lane_ss.lib: $(REVB)/lane/views/gemlik_lane.lef ;

$(REVB)/lane/views/gemlik_lane_%.lib: $(REVB)/lane/final.odb
	set -o pipefail; ECO_DIR=$(REVB)/lane VIEW_CORNER=$(shell echo $* | tr a-z A-Z) LANE_NETLIST=build/lane/final.v \
	  LANE_SDC=$(REVB_LANE_SDC) $(PNR_RUN) flow/eco/lane_revb.tcl 2>&1 | tee $(REVB)/lane/logs/abstract_$*.log

# Top, on the partitions' revision B views
$(REVB)/top/eco.stamp: FORCE
	@$(STAMP) $@ $(REVA_TOP) $(REVB_TOP_TCL) $(REVB_TOP_SDC)

$(REVB)/top/final.odb: $(REVB)/top/eco.stamp $(REVB_LANE_VIEWS)
	@echo "flow: top revision B"
	@mkdir -p $(@D)/logs
	set -o pipefail; ECO_DIR=$(@D) LANE_VIEWS=$(REVB)/lane/views TOP_NETLIST=build/top/final.v TOP_SDC=$(REVB_TOP_SDC) \
	  $(PNR_RUN) flow/eco/top_revb.tcl 2>&1 | tee $(@D)/logs/eco.log

$(REVB)/top/final.def $(REVB)/top/final.v $(REVB)/top/final.spef: $(REVB)/top/final.odb ;

$(REVB)/top/final.gds: $(REVB)/top/final.odb $(REVB)/lane/final.gds scripts/merge_gds.py
	@echo "flow: top revision B GDS"
	$(call revb_gds,$(REVB)/top/final.def,$(REVB)/lane/views/gemlik_lane.lef build/voxel/views/gemlik_voxel.lef,\
	  $(REVB)/lane/final.gds build/voxel/final.gds,$(REVB)/top/logs/gds.log)

# Testbench runs of revision B on its RTL
bench-revb: $(REVB_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REVB)/bench BENCH_MISSES="$(BENCH_MISSES)" \
	  BENCH_RTL="$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/gemlik_vms_revb.json"))["files"]))')" \
	  BENCH_TB="$(addprefix $(REVB_SRC)/,$(BENCH_TB))" BENCH_MODELS="$(addprefix $(REVB_SRC)/,$(BENCH_MODELS))"

# Layout XOR below M1
# Revision B must equal revision A on every base layer and in every cell placement.
# The fault target moves one cell of revision A's lane by a placement site and
# passes only when the check then fails.
XOR_RUN = $(KLAYOUT) -zz -r scripts/xor_base_layers.py -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp
XOR_FAULT := build/revb/faults

.PHONY: xor-revb xor-revb-lane xor-revb-top xor-revb-fault
xor-revb: xor-revb-lane xor-revb-top

xor-revb-lane: $(REVB)/lane/final.gds
	set -o pipefail; $(XOR_RUN) -rd first=build/lane/final.gds -rd second=$< 2>&1 | tee $(REVB)/lane/xor.log

xor-revb-top: $(REVB)/top/final.gds
	set -o pipefail; $(XOR_RUN) -rd first=build/top/final.gds -rd second=$< 2>&1 | tee $(REVB)/top/xor.log

xor-revb-fault:
	@mkdir -p $(XOR_FAULT)
	$(XOR_RUN) -rd move=0.054 -rd first=build/lane/final.gds -rd out=$(XOR_FAULT)/lane_moved.gds
	@if $(XOR_RUN) -rd first=build/lane/final.gds -rd second=$(XOR_FAULT)/lane_moved.gds > $(XOR_FAULT)/xor.log 2>&1; then \
	  cat $(XOR_FAULT)/xor.log; echo "xor: a moved cell passed the check"; exit 1; \
	else \
	  cat $(XOR_FAULT)/xor.log; echo "xor: the moved cell fails the check, as it must"; \
	fi
