# Checks of the routed levels

include tools/tools.mk

PYTHON ?= python3
VERILATOR ?= verilator
CHECKS ?= build/checks
FAULTS := build/h_checks/faults

# The levels that the checks read: revision A's by default. A revision's own checks
# give its folders, its design description (for the activity of the idle check) and
# the names of its sign-off runs (for the summed IR drop).
CHECK_LANE ?= build/lane
CHECK_VOXEL ?= build/voxel
CHECK_TOP ?= build/top
CHECK_DESIGN ?= designs/gemlik_vms.json
IR_TOP ?= gemlik_vms
IR_LANE ?= gemlik_lane
IR_VOXEL ?= gemlik_voxel
CHECK_SDC_LANE ?= constraints/gemlik_lane_func.sdc
CHECK_SDC_VOXEL ?= constraints/gemlik_voxel_func.sdc
CHECK_SDC_TOP ?= constraints/gemlik_vms_func.sdc
CHECK_SDC_TOP_SHIFT ?= constraints/gemlik_vms_shift.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
CHECK_MODELS := $(CHECKS)/models/cells.v tb/models/ICGx2_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv
SCAN_RUN = $(PYTHON) scripts/check_scan_chains.py --models $(CHECK_MODELS) --simulator "$(VERILATOR)" --threads $(TOOL_THREADS)
SIGNOFF_REPORTS ?= build/signoff

.PHONY: checks check-models check-scan check-scan-lane check-scan-voxel check-scan-top check-scan-faults check-slvt check-ir
.PHONY: check-flat check-faults
.PHONY: check-idle-power check-idle-power-fault check-clock-tree check-clock-tree-fault

checks: check-scan check-slvt check-flat check-ir

# Cell models from the slow Liberty views
check-models: $(CHECKS)/models/cells.v

$(CHECKS)/models/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --liberty $(CHECK_LIBS) --out $@

# Scan shift through every chain
check-scan: check-scan-lane check-scan-voxel check-scan-top

check-scan-lane: $(CHECKS)/models/cells.v
	$(SCAN_RUN) --netlist $(CHECK_LANE)/final.v --top gemlik_lane --clocks clk_core --chains 8 \
	  --balance 0 1 2 3 4 5 6 7 --out $(CHECKS)/scan_lane

check-scan-voxel: $(CHECKS)/models/cells.v
	$(SCAN_RUN) --netlist $(CHECK_VOXEL)/final.v --top gemlik_voxel --clocks clk_core --chains 8 \
	  --balance 0 1 2 3 4 5 6 7 --out $(CHECKS)/scan_voxel

# The top's bench holds only the scan paths of the top and its five partitions,
# about 68,000 cells. The time-out is derived from the slowest build seen on this
# kind of machine, 104 s with other checks running. That is multiplied by 2.5 for
# the slowest machines of the kind and then doubled, giving 520 s, which is
# rounded up to 600 s.
check-scan-top: $(CHECKS)/models/cells.v
	$(SCAN_RUN) --netlist $(CHECK_TOP)/final.v --partitions $(CHECK_LANE)/final.v $(CHECK_VOXEL)/final.v --top gemlik_vms \
	  --clocks clk_core hclk --chains 43 --balance 0 1 --timeout 600 --out $(CHECKS)/scan_top

# Bad inputs of the scan check, each failing for its own reason
# The second is seen only in the shift itself, and the third stands in for a
# simulator build that hangs.
check-scan-faults: $(CHECKS)/models/cells.v
	@mkdir -p $(FAULTS)
	@echo "faults: lane chain cut at one scan input"
	awk '/^ SDFHx1_ASAP7_75t_R/ {flop = 1} flop && /\.SI\(/ && ++seen == 500 {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")} /;$$/ {flop = 0} {print}' \
	  build/lane/final.v > $(FAULTS)/lane_broken_chain.v
	! $(SCAN_RUN) --netlist $(FAULTS)/lane_broken_chain.v --top gemlik_lane --clocks clk_core --chains 8 \
	  --out $(FAULTS)/scan_lane > $(FAULTS)/scan_lane.txt
	grep 'FAIL gemlik_lane chain .* leads to nothing' $(FAULTS)/scan_lane.txt
	@echo "faults: lane flop with its scan enable tied low"
	awk '/^ SDFHx1_ASAP7_75t_R/ {flop = 1} flop && /\.SE\(/ && ++seen == 500 {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)")} /;$$/ {flop = 0} {print}' \
	  build/lane/final.v > $(FAULTS)/lane_scan_enable.v
	! $(SCAN_RUN) --netlist $(FAULTS)/lane_scan_enable.v --top gemlik_lane --clocks clk_core --chains 8 \
	  --out $(FAULTS)/scan_enable > $(FAULTS)/scan_enable.txt
	grep 'scan: chain [0-7] BROKEN' $(FAULTS)/scan_enable.txt
	@echo "faults: lane bench build that never ends"
	! $(SCAN_RUN) --simulator "sh -c 'sleep 3600 & wait' hang" --timeout 10 --netlist build/lane/final.v \
	  --top gemlik_lane --clocks clk_core --chains 8 --out $(FAULTS)/scan_hang > $(FAULTS)/scan_hang.txt
	grep 'FAIL sh timed out after 10 s' $(FAULTS)/scan_hang.txt
	@echo "faults: the scan check failed on every bad input"

# SLVT share of each level
check-slvt:
	$(PYTHON) scripts/check_slvt_share.py --netlist lane=$(CHECK_LANE)/final.v voxel=$(CHECK_VOXEL)/final.v top=$(CHECK_TOP)/final.v

# Flat timing of the top with its partitions
check-flat:
	$(PYTHON) scripts/check_flat_timing.py --top gemlik_vms --netlist $(CHECK_TOP)/final.v --spef $(CHECK_TOP)/final.spef \
	  --partition $(CHECK_LANE)/final.v:$(CHECK_LANE)/final.spef:u_lane0,u_lane1,u_lane2,u_lane3 \
	    $(CHECK_VOXEL)/final.v:$(CHECK_VOXEL)/final.spef:u_voxel \
	  --mode func=$(CHECK_SDC_TOP) shift=$(CHECK_SDC_TOP_SHIFT) \
	  --macro-lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib --platform $(PLATFORM_DIR) \
	  --timer "$(PNR_RUN)" --threads $(TOOL_THREADS) --out $(CHECKS)/flat

# IR drop of each partition added to the top's
check-ir:
	$(PYTHON) scripts/check_ir_sum.py --top $(SIGNOFF_REPORTS)/$(IR_TOP)/report.json \
	  --partition lane=$(SIGNOFF_REPORTS)/$(IR_LANE)/report.json voxel=$(SIGNOFF_REPORTS)/$(IR_VOXEL)/report.json

# Bad inputs, each of which must fail its check
# The IR fault first runs on the clean reports, so that a missing report cannot pass it.
check-faults: check-scan-faults
	@mkdir -p $(FAULTS)
	@echo "faults: lane gates swapped to SLVT"
	sed -E 's/(INVx[0-9p]+|BUFx[0-9p]+[a-z]*|NAND2x[0-9p]+|NOR2x[0-9p]+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' \
	  build/lane/final.v > $(FAULTS)/lane_slvt.v
	! $(PYTHON) scripts/check_slvt_share.py --netlist lane=$(FAULTS)/lane_slvt.v
	@echo "faults: lane drop raised over the sum, after the clean reports pass"
	$(PYTHON) scripts/check_ir_sum.py --top $(SIGNOFF_REPORTS)/gemlik_vms/report.json \
	  --partition lane=$(SIGNOFF_REPORTS)/gemlik_lane/report.json
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  [i.update(text="2.75 % (raised)") for i in r["checks"]["ir"]["items"] if i["name"] == "drop/VDD"]; \
	  json.dump(r, open(sys.argv[2], "w"))' $(SIGNOFF_REPORTS)/gemlik_lane/report.json $(FAULTS)/lane_ir.json
	! $(PYTHON) scripts/check_ir_sum.py --top $(SIGNOFF_REPORTS)/gemlik_vms/report.json \
	  --partition lane=$(FAULTS)/lane_ir.json
	@echo "faults: lane sized off its utilization target"
	! $(PYTHON) scripts/check_utilization.py --lef $(KIT_LEFS) $(SRAM_LEF) \
	  --level lane 60 build/lane/floorplan.def build/lane/final.def
	@echo "faults: flat timing with the core clock cut to 700 ps"
	sed 's/-name clk_core -period 1000/-name clk_core -period 700/' constraints/gemlik_vms_func.sdc > $(FAULTS)/fast_clock.sdc
	! $(PYTHON) scripts/check_flat_timing.py --top gemlik_vms --netlist build/top/final.v --spef build/top/final.spef \
	  --partition build/lane/final.v:build/lane/final.spef:u_lane0,u_lane1,u_lane2,u_lane3 \
	    build/voxel/final.v:build/voxel/final.spef:u_voxel \
	  --mode func=$(FAULTS)/fast_clock.sdc \
	  --macro-lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib --platform $(PLATFORM_DIR) \
	  --timer "$(PNR_RUN)" --threads $(TOOL_THREADS) --out $(FAULTS)/flat
	@echo "faults: every bad input failed its check"

# Idle power against full load
# The workload run dumps the RTL's activity, and each level's routed netlist is timed at the
# typical corner in both of its windows.
POWER := $(CHECKS)/power
POWER_SIM := $(POWER)/sim/Vgemlik_vms_power_tb
POWER_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')
POWER_TB := tb/models/fakeregfile_128x64.sv tb/models/ICGx2_ASAP7_75t_R.sv tb/gemlik_tb_memory.sv \
  tb/gemlik_tb_traffic.sv tb/gemlik_tb_voxel_sink.sv tb/gemlik_tb_ahb_manager.sv tb/gemlik_vms_tb.sv \
  tb/gemlik_vms_power_tb.sv
POWER_RUN = $(PYTHON) scripts/check_idle_power.py --scope gemlik_vms_power_tb/bench/dut \
  --level lane gemlik_lane $(CHECK_LANE)/final.v $(CHECK_LANE)/final.spef $(CHECK_SDC_LANE) \
    u_lane0,u_lane1,u_lane2,u_lane3 \
  --level voxel gemlik_voxel $(CHECK_VOXEL)/final.v $(CHECK_VOXEL)/final.spef $(CHECK_SDC_VOXEL) u_voxel \
  --level top gemlik_vms $(CHECK_TOP)/final.v $(CHECK_TOP)/final.spef $(CHECK_SDC_TOP) . \
  --macro-lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(CHECK_LANE)/views/gemlik_lane_tt.lib \
    $(CHECK_VOXEL)/views/gemlik_voxel_tt.lib \
  --platform $(PLATFORM_DIR) --corner TT --timer "$(PNR_RUN)" --threads $(TOOL_THREADS)

$(POWER_SIM): $(POWER_RTL) $(POWER_TB)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --trace -j $(TOOL_THREADS) --top-module gemlik_vms_power_tb -Mdir $(@D) \
	  -o $(@F) $(POWER_RTL) $(POWER_TB) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(POWER)/workload.vcd: $(POWER_SIM)
	@echo "power: workload run with its activity dump"
	$(POWER_SIM) +test=workload +dump=$@ > $(POWER)/workload.log 2>&1 || { tail -20 $(POWER)/workload.log; rm -f $@; exit 1; }
	@grep '^SPAN' $(POWER)/workload.log

check-idle-power: $(POWER)/workload.vcd
	$(POWER_RUN) --bench-log $(POWER)/workload.log --vcd $(POWER)/workload.vcd --out $(POWER)/report

# Bad inputs of the idle check, after a clean pass
# The first keeps the partition clocks running through the idle span, the second loses
# the idle span from the log. Each must fail for its own reason.
check-idle-power-fault: check-idle-power
	@mkdir -p $(POWER)/fault
	@echo "faults: partition clocks held on in the idle span"
	$(POWER_SIM) +test=workload +clocks_on_idle +dump=$(POWER)/fault/clocks_on.vcd > $(POWER)/fault/clocks_on.log 2>&1
	! $(POWER_RUN) --bench-log $(POWER)/fault/clocks_on.log --vcd $(POWER)/fault/clocks_on.vcd \
	  --out $(POWER)/fault/clocks_on > $(POWER)/fault/clocks_on.txt 2>&1
	grep 'FAIL clock gates toggled in the idle window' $(POWER)/fault/clocks_on.txt
	@echo "faults: idle span missing from the bench log"
	tac $(POWER)/workload.log | awk '!cut && /^SPAN idle/ {cut = 1; next} {print}' | tac > $(POWER)/fault/no_idle.log
	! $(POWER_RUN) --bench-log $(POWER)/fault/no_idle.log --vcd $(POWER)/workload.vcd \
	  --out $(POWER)/fault/no_idle > $(POWER)/fault/no_idle.txt 2>&1
	grep 'FAIL .* no idle span after the frame' $(POWER)/fault/no_idle.txt
	@echo "faults: the idle check failed on both bad inputs"

# Insertion delay, skew and balance of every level's clock trees
TREE_LEVELS = --level lane $(CHECK_LANE)/final.odb $(CHECK_LANE)/final.spef $(CHECK_SDC_LANE) $(1) \
  --level voxel $(CHECK_VOXEL)/final.odb $(CHECK_VOXEL)/final.spef $(CHECK_SDC_VOXEL) clk_core
TREE_RUN = $(PYTHON) scripts/report_clock_tree.py --top top --top-module gemlik_vms \
  --partition u_lane0=lane u_lane1=lane u_lane2=lane u_lane3=lane u_voxel=voxel \
  --netlist lane=$(CHECK_LANE)/final.v voxel=$(CHECK_VOXEL)/final.v top=$(CHECK_TOP)/final.v \
  --view lane=$(CHECK_LANE)/views/gemlik_lane_ss.lib voxel=$(CHECK_VOXEL)/views/gemlik_voxel_ss.lib \
  --macro-lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  --platform $(PLATFORM_DIR) --corner SS --timer "$(PNR_RUN)" --threads $(TOOL_THREADS)
TREE_TOP = --level top $(CHECK_TOP)/final.odb $(CHECK_TOP)/final.spef $(CHECK_SDC_TOP) clk_core,hclk

check-clock-tree:
	$(TREE_RUN) $(call TREE_LEVELS,clk_core) $(TREE_TOP) --out $(CHECKS)/clock_tree

# Bad inputs of the clock tree report, each failing for its own reason
check-clock-tree-fault:
	@mkdir -p $(CHECKS)/clock_tree_fault
	@echo "faults: a clock that the lane does not have"
	! $(TREE_RUN) $(call TREE_LEVELS,clk_core$(comma)hclk) $(TREE_TOP) \
	  --out $(CHECKS)/clock_tree_fault/lane_hclk > $(CHECKS)/clock_tree_fault/lane_hclk.txt 2>&1
	grep 'FAIL lane exited .*no clock hclk' $(CHECKS)/clock_tree_fault/lane_hclk.txt
	@echo "faults: the voxel level left out"
	! $(TREE_RUN) --level lane $(CHECK_LANE)/final.odb $(CHECK_LANE)/final.spef $(CHECK_SDC_LANE) clk_core \
	  $(TREE_TOP) --out $(CHECKS)/clock_tree_fault/no_voxel > $(CHECKS)/clock_tree_fault/no_voxel.txt 2>&1
	grep 'FAIL partition u_voxel names level voxel, which is not given' $(CHECKS)/clock_tree_fault/no_voxel.txt
	@echo "faults: the clock tree report failed on both bad inputs"
