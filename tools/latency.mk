# Bench figures at another memory read latency

# Include once
# The speed grade's make include pulls this file in, and it also runs on its own.
ifndef LATENCY_MK
LATENCY_MK := 1

include tools/tools.mk

PYTHON ?= python3
BUILD ?= build

LATENCY_DESIGN := designs/gemlik_vms_8533.json
LATENCY_CYCLES ?= 107
LATENCY_BASE := 100
LATENCY_SEEDS ?= $(shell seq 11 30)
LATENCY_TESTS := workload morton
LATENCY_JOBS := 3
LATENCY_GOAL := 950
LATENCY_DIR ?= $(BUILD)/latency
LATENCY_SCRIPT := scripts/latency_model.py
LATENCY_SOURCE := tb/gemlik_tb_memory.sv

# Sources, bench and core clock from the grade's description
latency_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(LATENCY_DESIGN)")); print($(1))')
LATENCY_RTL := $(call latency_design," ".join(d["files"]))
LATENCY_BENCH_FILES := $(call latency_design," ".join(d["bench"]["files"]))
LATENCY_BENCH_TOP := $(call latency_design,d["bench"]["top"])
LATENCY_SECONDS := $(call latency_design,d["bench"]["seconds"])
LATENCY_TIMESCALE := $(call latency_design,d["bench"]["timescale"])
LATENCY_PERIOD := $(call latency_design,[c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core"][0])
LATENCY_PACKAGE := $(filter %/gemlik_pkg.sv,$(LATENCY_RTL))

LATENCY_MEMORY := $(LATENCY_DIR)/latency_$(LATENCY_CYCLES)/gemlik_tb_memory.sv
LATENCY_CASES := $(foreach seed,$(LATENCY_SEEDS),$(LATENCY_DIR)/cases/seed_$(seed)/tests/cases/workload.txt)
LATENCY_RUNS := $(LATENCY_DIR)/runs
LATENCY_CACHE := $(abspath $(LATENCY_DIR))/cache

# Every run goes in the folder of its seed's cases, because the bench opens
# tests/cases/NAME.txt from where it starts. The memory model is the only bench
# file that changes between the latencies.
# Arguments: latency, memory model, seed, test
define LATENCY_RUN
log=$(abspath $(LATENCY_RUNS))/latency_$$1/seed_$$3/$$4.log; \
mkdir -p $${log%/*}; \
cd $(abspath $(LATENCY_DIR))/cases/seed_$$3 || exit 1; \
begin=$$(date +%s%N); \
timeout $(LATENCY_SECONDS) $(SIM_RUN) $(abspath $(LATENCY_RTL) $(SIM_MODELS)) \
  $(abspath $(filter-out $(LATENCY_SOURCE),$(LATENCY_BENCH_FILES))) $$2 --top $(LATENCY_BENCH_TOP) \
  $(SIM_OPTIONS) --cache $(LATENCY_CACHE)/latency_$$1 +test=$$4 +period_ns=$(LATENCY_PERIOD) > $$log 2>&1 < /dev/null; \
code=$$?; \
echo $$code > $${log%.log}.exit; \
took=$$(awk -v begin=$$begin -v end=$$(date +%s%N) "BEGIN { printf \"%.1f\", (end - begin) / 1e9 }"); \
if [ $$code -eq 0 ]; then echo "latency: $$1 cycles, seed $$3, $$4 ran in $$took s"; \
else echo "latency: $$1 cycles, seed $$3, $$4 FAILED in $$took s, exit $$code"; fi
endef

.PHONY: latency-8533 latency-fault

# Cases of one hall scan seed
$(LATENCY_DIR)/cases/seed_%/tests/cases/workload.txt: $(LATENCY_SCRIPT) model/make_cases.py model/gemlik_model.py \
	$(LATENCY_PACKAGE)
	@$(PYTHON) $(LATENCY_SCRIPT) cases --seed $* --package $(LATENCY_PACKAGE) --out $(@D)

$(LATENCY_MEMORY): $(LATENCY_SOURCE) $(LATENCY_SCRIPT)
	@$(PYTHON) $(LATENCY_SCRIPT) memory --source $(LATENCY_SOURCE) --latency $(LATENCY_CYCLES) --out $@

# Run the workload and Morton frames of every seed with the bench's own memory
# model and with the copy, then check every log and print the least figures.
# The first run of each latency fills its compile cache before the others start.
latency-8533: SIM_TIMESCALE = $(LATENCY_TIMESCALE)
latency-8533: $(LATENCY_DESIGN) $(LATENCY_RTL) $(LATENCY_BENCH_FILES) $(SIM_MODELS) $(LATENCY_MEMORY) $(LATENCY_CASES)
	@test -n "$(LATENCY_RTL)" && test -n "$(LATENCY_BENCH_TOP)" && test -n "$(LATENCY_SECONDS)" \
	  && test -n "$(LATENCY_TIMESCALE)" && test -n "$(LATENCY_PERIOD)" && test -n "$(LATENCY_PACKAGE)" || \
	  { echo "latency: cannot read files, bench, seconds, timescale, clk_core and package from $(LATENCY_DESIGN)"; exit 1; }
	@test -n "$(filter $(LATENCY_SOURCE),$(LATENCY_BENCH_FILES))" || \
	  { echo "latency: $(LATENCY_DESIGN) does not list $(LATENCY_SOURCE) among its bench files"; exit 1; }
	@test "$(LATENCY_CYCLES)" != "$(LATENCY_BASE)" || \
	  { echo "latency: LATENCY_CYCLES is the bench's own $(LATENCY_BASE)"; exit 1; }
	@case " $(LATENCY_SEEDS) " in *" 11 "*) \
	  cmp -s $(LATENCY_DIR)/cases/seed_11/tests/cases/workload.txt tests/cases/workload.txt \
	  && cmp -s $(LATENCY_DIR)/cases/seed_11/tests/cases/morton.txt tests/cases/morton.txt || \
	  { echo "latency: the cases of seed 11 differ from tests/cases"; exit 1; }; \
	  echo "latency: the cases of seed 11 match tests/cases";; esac
	@rm -rf $(LATENCY_RUNS) $(LATENCY_CACHE)
	@mkdir -p $(LATENCY_RUNS)
	@for latency in $(LATENCY_BASE) $(LATENCY_CYCLES); do \
	  memory=$(abspath $(LATENCY_SOURCE)); \
	  [ $$latency = $(LATENCY_BASE) ] || memory=$(abspath $(LATENCY_MEMORY)); \
	  for seed in $(LATENCY_SEEDS); do for test in $(LATENCY_TESTS); do \
	    echo "$$latency $$memory $$seed $$test"; \
	  done; done; \
	done > $(LATENCY_RUNS)/jobs.txt
	@echo "latency: $$(wc -l < $(LATENCY_RUNS)/jobs.txt) runs of $(LATENCY_BENCH_TOP) on $(LATENCY_DESIGN)," \
	  "clk_core at $(LATENCY_PERIOD) ns, $(LATENCY_JOBS) at a time"
	@started=$$(date +%s); \
	awk '!seen[$$1]++' $(LATENCY_RUNS)/jobs.txt | xargs -L 1 -P 2 sh -c '$(LATENCY_RUN)' latency; \
	awk 'seen[$$1]++' $(LATENCY_RUNS)/jobs.txt | xargs -L 1 -P $(LATENCY_JOBS) sh -c '$(LATENCY_RUN)' latency; \
	echo "latency: every run ended after $$(( $$(date +%s) - started )) s"
	@$(PYTHON) $(LATENCY_SCRIPT) figures --runs $(LATENCY_RUNS) --latencies $(LATENCY_BASE) $(LATENCY_CYCLES) \
	  --seeds $(LATENCY_SEEDS) --tests $(LATENCY_TESTS) --goal $(LATENCY_GOAL) --table $(LATENCY_DIR)/figures.txt

# The script on bad inputs: a memory model without the latency setting, one
# that sets it twice, a latency of 0 and a run folder whose log lacks a
# FIGURE line. Each must stop with its message.
LATENCY_FAULTS := $(LATENCY_DIR)/faults

latency-fault: $(LATENCY_SOURCE) $(LATENCY_SCRIPT)
	@rm -rf $(LATENCY_FAULTS)
	@mkdir -p $(LATENCY_FAULTS)/runs/latency_107/seed_11
	sed 's/READ_LATENCY/READ_DELAY/g' $(LATENCY_SOURCE) > $(LATENCY_FAULTS)/renamed.sv
	! $(PYTHON) $(LATENCY_SCRIPT) memory --source $(LATENCY_FAULTS)/renamed.sv --latency 107 \
	  --out $(LATENCY_FAULTS)/renamed_out.sv > $(LATENCY_FAULTS)/renamed.log 2>&1
	grep 'sets READ_LATENCY 0 times' $(LATENCY_FAULTS)/renamed.log
	test ! -e $(LATENCY_FAULTS)/renamed_out.sv
	sed '/localparam int READ_LATENCY/p' $(LATENCY_SOURCE) > $(LATENCY_FAULTS)/doubled.sv
	! $(PYTHON) $(LATENCY_SCRIPT) memory --source $(LATENCY_FAULTS)/doubled.sv --latency 107 \
	  --out $(LATENCY_FAULTS)/doubled_out.sv > $(LATENCY_FAULTS)/doubled.log 2>&1
	grep 'sets READ_LATENCY 2 times' $(LATENCY_FAULTS)/doubled.log
	! $(PYTHON) $(LATENCY_SCRIPT) memory --latency 0 --out $(LATENCY_FAULTS)/zero_out.sv > $(LATENCY_FAULTS)/zero.log 2>&1
	grep 'is not a positive number' $(LATENCY_FAULTS)/zero.log
	printf 'memory: read latency 107, reorder 0\nFIGURE pass0_beats_per_kcycle 1000\nFIGURE voxels_per_kcycle 628\nBENCH PASS\n' \
	  > $(LATENCY_FAULTS)/runs/latency_107/seed_11/workload.log
	echo 0 > $(LATENCY_FAULTS)/runs/latency_107/seed_11/workload.exit
	! $(PYTHON) $(LATENCY_SCRIPT) figures --runs $(LATENCY_FAULTS)/runs --latencies 107 --seeds 11 --tests workload \
	  > $(LATENCY_FAULTS)/figures.log 2>&1
	grep 'prints no merge_entries_per_kcycle' $(LATENCY_FAULTS)/figures.log
	@echo "latency: the script stopped on each bad input"

endif
