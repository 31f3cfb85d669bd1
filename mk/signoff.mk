# Whole sign-off
# Every level is built from its sources, judged in every mode by the sign-off
# command one level at a time, and then the project's own checks run. A level
# that fails does not stop the rest, so one run lists every miss.

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?=
SIGNOFF_RUN = $(SIGNOFF) run $(if $(SIGNOFF_RECORD),--record) -j $(SIGNOFF_JOBS)

.PHONY: signoff-revb signoff signoff-build signoff-lane signoff-voxel signoff-top signoff-own check-utilization check-spares

signoff:
	$(PYTHON) scripts/run_checks.py signoff-build signoff-lane signoff-voxel signoff-top signoff-own \
	  signoff-revb

# Layouts, GDS and partition views of every level, and the top's feed points
signoff-build:
	$(MAKE) --no-print-directory gds views-lane views-voxel build/top/power_sources.toml

# The top reads each partition's report, so the partitions go first.
signoff-lane:
	$(SIGNOFF_RUN) signoff/gemlik_lane.toml

signoff-voxel:
	$(SIGNOFF_RUN) signoff/gemlik_voxel.toml

signoff-top:
	$(SIGNOFF_RUN) signoff/gemlik_vms.toml

# Own checks of what the command does not measure
SIGNOFF_OWN := check-xstate check-scan check-slvt check-flat check-utilization check-spares check-idle-power \
  check-clock-tree check-ir check-faults check-idle-power-fault check-clock-tree-fault
signoff-own:
	$(PYTHON) scripts/run_checks.py $(SIGNOFF_OWN)

# Utilization of each level
# A partition's die is sized from its netlist's cells and macros at the floorplan; the
# routed figure is printed beside it. The top has no target of its own.
check-utilization:
	$(PYTHON) scripts/check_utilization.py --lef $(KIT_LEFS) $(SRAM_LEF) $(filter %.lef,$(PARTITION_VIEWS)) \
	  --level lane 52 build/lane/floorplan.def build/lane/final.def \
	  --level voxel 58 build/voxel/floorplan.def build/voxel/final.def

# Spare cells of each routed level
check-spares: $(foreach level,$(LEVELS),build/$(level)/reports/final_spares.txt)
	@grep -H "as planned" $^

# Revision B: the metal-only ECO on the routed databases, its own sign-off of the lane
# and the top, and its checks
signoff-revb:
	$(PYTHON) scripts/run_checks.py revb bench-revb equiv-revb xor-revb xor-revb-fault equiv-revb-fault
	$(SIGNOFF_RUN) signoff/gemlik_lane_revb.toml
	$(SIGNOFF_RUN) signoff/gemlik_vms_revb.toml
