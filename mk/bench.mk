# Top-level testbench

PYTHON ?= python3
BUILD ?= build
VERILATOR ?= verilator
BENCH_DIR := $(BUILD)/bench
BENCH_EXE := $(BENCH_DIR)/Vgemlik_vms_tb
BENCH_PERIOD ?= 1.0

# design sources from the design description, bench sources and simulation models
BENCH_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/gemlik_vms.json"))["files"]))')
BENCH_TB := tb/gemlik_tb_memory.sv tb/gemlik_tb_traffic.sv tb/gemlik_tb_voxel_sink.sv \
            tb/gemlik_tb_ahb_manager.sv tb/gemlik_vms_tb.sv
BENCH_MODELS := tb/models/fakeregfile_128x64.sv tb/models/ICGx2_ASAP7_75t_R.sv

BENCH_RUNS := \
  "+test=workload" \
  "+test=morton" \
  "+test=counts" \
  "+test=slverr +inject_resp=slverr +wready_pct=40" \
  "+test=decerr +inject_resp=decerr +wready_pct=40 +mem_reorder=2" \
  "+test=core_reset" \
  "+test=hclk_reset" \
  "+test=stalls +mem_reorder=2 +arready_pct=60 +awready_pct=50 +wready_pct=70 +arready_hold=40 +arready_every=700 +vox_pct=60 +vox_hold=300 +vox_every=2500" \
  "+test=ahb" \
  "+test=boundary +mem_reorder=1" \
  "+test=wide +mem_reorder=2" \
  "+test=pass_end"

.PHONY: bench bench-build cases

$(BENCH_EXE): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j 4 --top-module gemlik_vms_tb -Mdir $(BENCH_DIR) \
	  -o Vgemlik_vms_tb $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_EXE)

# Run every entry in turn; a run passes when its last bench line is BENCH PASS.
# BENCH_MISSES lists the runs that are known to fail on these sources, each a miss
# that stays in: it is reported and not counted, and a listed run that passes
# fails the target, so that the list cannot go stale. Every run passes on these
# sources.
BENCH_MISSES ?=
bench: $(BENCH_EXE)
	@failed=0; started=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
	  name=$${run%% *}; name=$${name#+test=}; \
	  log=$(BENCH_DIR)/$$name.log; \
	  begin=$$(date +%s%N); \
	  $(BENCH_EXE) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  took=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
	  miss=0; for listed in $(BENCH_MISSES); do [ "$$listed" = "$$name" ] && miss=1; done; \
	  if [ "$$last" = "BENCH PASS" ] && [ $$miss -eq 1 ]; then \
	    echo "bench: $$name passed in $$took ms, but it is listed in BENCH_MISSES"; \
	    failed=$$((failed + 1)); \
	  elif [ "$$last" = "BENCH PASS" ]; then \
	    echo "bench: $$name passed in $$took ms"; \
	  elif [ $$miss -eq 1 ]; then \
	    echo "bench: $$name failed in $$took ms, a listed miss: $$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; \
	  else \
	    echo "bench: $$name FAILED in $$took ms: $$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $$log | sed "s/^/bench: $$name /" || true; \
	done; \
	echo "bench: all runs took $$(( ($$(date +%s%N) - started) / 1000000 )) ms"; \
	[ $$failed -eq 0 ]

cases:
	$(PYTHON) model/gemlik_model.py
	$(PYTHON) model/make_cases.py --out tests/cases
