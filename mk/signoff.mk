# Whole sign-off
# Every level of every revision is built from its sources and judged in every mode
# by the sign-off command, and the project's own checks run. A level that fails
# does not stop the rest, so one run lists every miss.

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?=
SIGNOFF_RUN = $(SIGNOFF) run $(if $(SIGNOFF_RECORD),--record) -j $(SIGNOFF_JOBS)

# The whole run is a graph of make targets within SIGNOFF_CORES. Each target names
# the cores that it keeps busy on average, as measured in the graph's times.txt, and
# the targets that it waits for. Sign-off runs kept 4 to 6 cores busy on average,
# with a top run at about 12 GB, so two top runs fit side by side; checks kept about 2.
# The order of the list is the order in which ready targets start, longest path first.
#
# make signoff builds revisions A and B and the 8533 grade, signs off every level of
# each in whole runs, and runs their checks and own checks. A partition's run goes
# before its top's, whose levels check reads the partition's report, and revision A's
# own checks wait for the top's run, since the summed IR drop reads all three reports.
SIGNOFF_CORES ?= 14
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_BUILDS := \
  revb-src@1 \
  build-voxel-8533@4 build-lane-8533@4 \
  build-voxel@4 build-lane@4 \
  build-top-8533@4:build-lane-8533,build-voxel-8533 \
  build-top@4:build-lane,build-voxel \
  revb-lane@4:build-lane \
  revb-top@4:build-top,revb-lane
SIGNOFF_GRAPH := $(SIGNOFF_BUILDS) \
  signoff-voxel@5:build-voxel signoff-lane@4:build-lane \
  signoff-top@5:build-top,signoff-lane,signoff-voxel \
  signoff-lane-revb@4:revb-lane,revb-src \
  signoff-vms-revb@5:revb-top,signoff-lane-revb,signoff-voxel,revb-src \
  release-voxel-8533@5:build-voxel-8533,build-voxel \
  release-lane-8533@4:build-lane-8533,revb-lane \
  release-vms-8533@5:build-top-8533,release-lane-8533,release-voxel-8533,revb-top \
  checks-revb@2:revb-top,revb-src \
  checks-8533@2:build-top-8533,revb-src \
  signoff-own@2:build-top,signoff-top \
  own-revb@2:revb-top,revb-src \
  own-8533@2:build-top-8533 \
  ir-revb@1:signoff-vms-revb,signoff-lane-revb \
  ir-8533@1:release-vms-8533

.PHONY: signoff signoff-revb build-lane build-voxel build-top signoff-lane signoff-voxel signoff-top \
  signoff-own signoff-lane-revb signoff-vms-revb checks-revb own-revb ir-revb check-utilization check-spares

signoff:
	$(PYTHON) scripts/run_checks.py --cores $(SIGNOFF_CORES) --logs $(SIGNOFF_LOGS) $(SIGNOFF_GRAPH)

# Layouts, GDS and views of each level, and the top's feed points
build-lane:
	$(MAKE) --no-print-directory gds-lane views-lane

build-voxel:
	$(MAKE) --no-print-directory gds-voxel views-voxel

build-top:
	$(MAKE) --no-print-directory gds-top build/top/power_sources.toml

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
# Known misses, each reported and not counted; one that passes fails signoff-own.
SIGNOFF_OWN_MISSES ?=
signoff-own:
	$(PYTHON) scripts/run_checks.py --misses $(SIGNOFF_OWN_MISSES) -- $(SIGNOFF_OWN)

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
checks-revb:
	$(PYTHON) scripts/run_checks.py revb bench-revb equiv-revb xor-revb xor-revb-fault equiv-revb-fault

signoff-lane-revb:
	$(SIGNOFF_RUN) signoff/gemlik_lane_revb.toml

signoff-vms-revb:
	$(SIGNOFF_RUN) signoff/gemlik_vms_revb.toml

signoff-revb:
	$(PYTHON) scripts/run_checks.py checks-revb signoff-lane-revb signoff-vms-revb own-revb ir-revb

# Own checks of a revision's routed levels: scan shift through every chain, SLVT share,
# flat timing, clock trees and idle power, made as for revision A on the revision's
# netlists, parasitics and views, and the idle activity of its own RTL. The summed IR
# drop reads the revision's sign-off reports, so it waits for its runs.
REV_OWN := check-scan check-slvt check-flat check-clock-tree check-idle-power
REVB_CHECK_ENV := CHECKS=build/checks_revb CHECK_LANE=build/revb/lane CHECK_TOP=build/revb/top \
  CHECK_DESIGN=designs/gemlik_vms_revb.json IR_LANE=gemlik_lane-revb IR_TOP=gemlik_vms-revb

# Revision B keeps revision A's clock tree, and with it revision A's listed miss.
own-revb:
	$(REVB_CHECK_ENV) $(PYTHON) scripts/run_checks.py --misses $(SIGNOFF_OWN_MISSES) -- $(REV_OWN)

ir-revb:
	$(REVB_CHECK_ENV) $(MAKE) --no-print-directory check-ir

# Release runs: the release bars, with nothing open, and the figures compared with
# runs/signoff.csv. A release run cannot record.
SIGNOFF_RELEASE = $(SIGNOFF) run --release -j $(SIGNOFF_JOBS)
