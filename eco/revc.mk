# Revision C, metal-only change of the voxel partition on revision B
#
# Revision C ends the last pass only once every read of it has answered, so that an
# error in a beat behind the last voxel fails the frame. The change lies in the voxel
# partition alone, which revision B left as revision A routed it. The lane is revision
# B's. The top keeps revision B's routed database and netlist, and its GDS is merged
# again with the changed partition.

include tools/tools.mk
include tools/revc.mk

PYTHON ?= python3
KLAYOUT ?= klayout
STAMP := $(PYTHON) scripts/stamp.py

REVC := build/revc
REVC_SRC := $(REVC)/src
REVC_PATCHES := $(REVB_PATCHES) eco/revc_pass_end.patch
REVC_VOXEL_SDC := constraints/gemlik_voxel_func.sdc
REVC_VOXEL_TCL := flow/eco/voxel_revc.tcl flow/eco/eco.tcl flow/voxel/setup.tcl flow/common/kit.tcl \
	flow/common/checks.tcl flow/common/scan.tcl flow/common/abstract.tcl
REVC_VOXEL_VIEWS := $(REVC)/voxel/views/gemlik_voxel.lef $(REVC)/voxel/views/gemlik_voxel_ss.lib \
	$(REVC)/voxel/views/gemlik_voxel_tt.lib $(REVC)/voxel/views/gemlik_voxel_ff.lib

# Revision A's routed partition and revision B's routed top are inputs, read through
# content stamps alone, so that no rule here can rebuild them.
REVC_START_VOXEL := build/voxel/final.odb build/voxel/final.v build/voxel/final.gds
REVC_START_TOP := build/revb/top/final.odb build/revb/top/final.def build/revb/top/final.v build/revb/top/final.spef \
	build/revb/lane/final.gds build/revb/lane/views/gemlik_lane.lef

.PHONY: revc revc-src revc-voxel revc-top synth-revc-voxel views-revc-voxel bench-revc

revc: revc-voxel revc-top
revc-src: $(REVC_SRC)/applied
synth-revc-voxel: $(REVC)/voxel/synth.v
revc-voxel: $(REVC)/voxel/final.gds views-revc-voxel $(REVC)/voxel/synth.v
views-revc-voxel: $(REVC_VOXEL_VIEWS)
revc-top: $(REVC)/top/final.gds

# Patched copy of the sources: revision B's patches, then revision C's
$(REVC)/src.stamp: FORCE
	@$(STAMP) $@ $(REVB_INPUTS) $(REVC_PATCHES)

$(REVC_SRC)/applied: $(REVC)/src.stamp
	@echo "revc: patched sources in $(REVC_SRC)"
	rm -rf $(REVC_SRC)
	mkdir -p $(REVC_SRC)
	cp -r $(REVB_TREES) $(REVC_SRC)/
	for patch in $(REVC_PATCHES); do patch -p1 -d $(REVC_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched partition, for the equivalence hints
$(REVC)/voxel/synth.stamp: FORCE $(REVC_SRC)/applied
	@$(STAMP) $@ designs/gemlik_voxel_revc.json $(call level_files,gemlik_voxel_revc) $(REVC_VOXEL_SDC) \
	  $(SYNTH_SCRIPT) tools/tools.mk mk/synth.mk

$(REVC)/voxel/synth.v: $(REVC)/voxel/synth.stamp
	@mkdir -p $(@D)
	@echo "synth: gemlik_voxel revision C into $(@D)"
	set -o pipefail; LIBERTY="$(LIBERTY_SS)" $(SYNTH_RUN) designs/gemlik_voxel_revc.json $(REVC_VOXEL_SDC) $(@D) \
	  2>&1 | tee $(@D)/synth.log

# Voxel partition
$(REVC)/voxel/eco.stamp: FORCE
	@$(STAMP) $@ $(REVC_START_VOXEL) $(REVC_VOXEL_TCL) $(REVC_VOXEL_SDC)

$(REVC)/voxel/final.odb: $(REVC)/voxel/eco.stamp
	@echo "flow: voxel revision C"
	@mkdir -p $(@D)/logs
	set -o pipefail; ECO_DIR=$(@D) VOXEL_NETLIST=build/voxel/final.v VOXEL_SDC=$(REVC_VOXEL_SDC) \
	  $(PNR_RUN) flow/eco/voxel_revc.tcl 2>&1 | tee $(@D)/logs/eco.log

$(REVC)/voxel/final.def $(REVC)/voxel/final.v $(REVC)/voxel/final.spef: $(REVC)/voxel/final.odb ;

$(REVC)/voxel/final.gds: $(REVC)/voxel/final.odb scripts/merge_gds.py
	@echo "flow: voxel revision C GDS"
	$(call revb_gds,$(REVC)/voxel/final.def,,,$(REVC)/voxel/logs/gds.log)

# Each corner's view is written in a session of its own, the LEF in the slow one.
$(REVC)/voxel/views/gemlik_voxel.lef: $(REVC)/voxel/final.odb
	set -o pipefail; ECO_DIR=$(REVC)/voxel VIEW_CORNER=SS VOXEL_NETLIST=build/voxel/final.v VOXEL_SDC=$(REVC_VOXEL_SDC) \
	  $(PNR_RUN) flow/eco/voxel_revc.tcl 2>&1 | tee $(REVC)/voxel/logs/abstract_ss.log

$(REVC)/voxel/views/gemlik_voxel_ss.lib: $(REVC)/voxel/views/gemlik_voxel.lef ;

$(REVC)/voxel/views/gemlik_voxel_%.lib: $(REVC)/voxel/final.odb
	set -o pipefail; ECO_DIR=$(REVC)/voxel VIEW_CORNER=$(shell echo $* | tr a-z A-Z) VOXEL_NETLIST=build/voxel/final.v \
	  VOXEL_SDC=$(REVC_VOXEL_SDC) $(PNR_RUN) flow/eco/voxel_revc.tcl 2>&1 | tee $(REVC)/voxel/logs/abstract_$*.log

# Top: revision B's routed database, merged with revision B's lane and revision C's
# voxel partition. The stamp records what the merge read.
$(REVC)/top/eco.stamp: FORCE
	@$(STAMP) $@ $(REVC_START_TOP) $(REVC)/voxel/final.gds $(REVC)/voxel/views/gemlik_voxel.lef scripts/merge_gds.py

$(REVC)/top/final.gds: $(REVC)/top/eco.stamp $(REVC)/voxel/final.gds $(REVC)/voxel/views/gemlik_voxel.lef
	@echo "flow: top revision C GDS"
	@mkdir -p $(@D)/logs
	$(call revb_gds,build/revb/top/final.def,build/revb/lane/views/gemlik_lane.lef $(REVC)/voxel/views/gemlik_voxel.lef,\
	  build/revb/lane/final.gds $(REVC)/voxel/final.gds,$(REVC)/top/logs/gds.log)

# Testbench runs of revision C on its RTL
bench-revc: $(REVC_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(REVC)/bench BENCH_MISSES= \
	  BENCH_RTL="$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/gemlik_vms_revc.json"))["files"]))')" \
	  BENCH_TB="$(addprefix $(REVC_SRC)/,$(BENCH_TB))" BENCH_MODELS="$(addprefix $(REVC_SRC)/,$(BENCH_MODELS))"

# Layout XOR below M1 against revision A
.PHONY: xor-revc xor-revc-voxel xor-revc-top
xor-revc: xor-revc-voxel xor-revc-top

xor-revc-voxel: $(REVC)/voxel/final.gds
	set -o pipefail; $(XOR_RUN) -rd first=build/voxel/final.gds -rd second=$< 2>&1 | tee $(REVC)/voxel/xor.log

xor-revc-top: $(REVC)/top/final.gds
	set -o pipefail; $(XOR_RUN) -rd first=build/top/final.gds -rd second=$< 2>&1 | tee $(REVC)/top/xor.log
