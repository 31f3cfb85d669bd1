# Simulator runs on the RTL

PYTHON ?= python3
BUILD ?= build

SIM_BENCH_DIR := $(BUILD)/sim
SIM_XSTATE_DIR := $(SIM_BENCH_DIR)/xstate
SIM_DESIGN := designs/gemlik_vms.json
SIM_ELAB = $(SIM) elab

# Sources and runs from the design description
sim_design = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(SIM_DESIGN)")); print($(1))')
SIM_RTL := $(call sim_design," ".join(d["files"]))
SIM_BENCH_FILES := $(call sim_design," ".join(d["bench"]["files"]))
SIM_BENCH_TOP := $(call sim_design,d["bench"]["top"])
SIM_BENCH_SECONDS := $(call sim_design,d["bench"]["seconds"])
SIM_TIMESCALE := $(call sim_design,d["bench"]["timescale"])
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))

# Give the description's timescale. Without it the simulator rounds delays to
# 1 ns, and the bench would run at a 2 ns core period.
SIM_OPTIONS = --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --timescale $(SIM_TIMESCALE)
SIM_BENCH_PERIOD := 1.0

SIM_XSTATE_TB := tb/gemlik_vms_xstate_tb.sv
SIM_XSTATE_TOP := gemlik_vms_xstate_tb
SIM_XSTATE_SECONDS := 60

.PHONY: bench-sim check-xstate

# Elaborate once, then run every plusargs entry. A run passes when it exits 0
# and its last line is BENCH PASS. SIM_BENCH_MISSES lists the runs known to fail
# on these sources, as BENCH_MISSES does for make bench: each is reported as a
# miss and not counted, and a listed run that passes fails the target. Every
# run passes on the description's sources.
SIM_BENCH_MISSES ?=
bench-sim: $(SIM_DESIGN) $(SIM_RTL) $(SIM_BENCH_FILES) $(SIM_MODELS)
	@test -n "$(SIM_RTL)" && test -n "$(SIM_BENCH_FILES)" && test -n "$(SIM_BENCH_TOP)" \
	  && test -n "$(SIM_BENCH_SECONDS)" && test -n "$(SIM_TIMESCALE)" || \
	  { echo "bench-sim: cannot read files, bench, seconds and timescale from $(SIM_DESIGN)"; exit 1; }
	@rm -rf $(SIM_BENCH_DIR)/cache $(SIM_BENCH_DIR)/*.log
	@mkdir -p $(SIM_BENCH_DIR)
	@$(PYTHON) -c 'import json; [print(run) for run in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]' \
	  > $(SIM_BENCH_DIR)/runs.txt
	@test -s $(SIM_BENCH_DIR)/runs.txt || { echo "bench-sim: $(SIM_DESIGN) lists no runs"; exit 1; }
	@echo "bench-sim: building $(SIM_BENCH_TOP)"
	@$(SIM_ELAB) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH_FILES) --top $(SIM_BENCH_TOP) $(SIM_OPTIONS) \
	  > $(SIM_BENCH_DIR)/build.log 2>&1 < /dev/null || { tail -40 $(SIM_BENCH_DIR)/build.log; exit 1; }
	@failed=0; misses=0; total=0; started=$$(date +%s%N); \
	while read -r run; do \
	  name=$${run%% *}; name=$${name#+test=}; \
	  log=$(SIM_BENCH_DIR)/$$name.log; \
	  begin=$$(date +%s%N); \
	  timeout $(SIM_BENCH_SECONDS) $(SIM_RUN) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH_FILES) --top $(SIM_BENCH_TOP) \
	    $(SIM_OPTIONS) --cache $(SIM_BENCH_DIR)/cache $$run +period_ns=$(SIM_BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  last=$$(tail -n 1 $$log); \
	  took=$$(awk -v begin=$$begin -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - begin) / 1e9 }'); \
	  total=$$((total + 1)); \
	  miss=0; for listed in $(SIM_BENCH_MISSES); do [ "$$listed" = "$$name" ] && miss=1; done; \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$miss -eq 1 ]; then \
	    echo "bench-sim: $$name passed in $$took s, but it is listed in SIM_BENCH_MISSES"; \
	    failed=$$((failed + 1)); \
	  elif [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "bench-sim: $$name passed in $$took s"; \
	  elif [ $$miss -eq 1 ] && [ $$code -ne 124 ]; then \
	    echo "bench-sim: $$name failed in $$took s, a listed miss: $$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; \
	    misses=$$((misses + 1)); \
	  elif [ $$code -eq 124 ]; then \
	    echo "bench-sim: $$name FAILED, timed out after $(SIM_BENCH_SECONDS) s"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "bench-sim: $$name FAILED in $$took s, exit $$code: $$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $$log | sed "s/^/bench-sim: $$name /" || true; \
	done < $(SIM_BENCH_DIR)/runs.txt; \
	took=$$(awk -v begin=$$started -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - begin) / 1e9 }'); \
	echo "bench-sim: $$((total - failed - misses)) of $$total runs passed, $$misses listed misses, in $$took s"; \
	[ $$failed -eq 0 ]

# Four-state run from unknown registers and memories through both resets and
# a core reset with the partition clocks stopped. It passes when it exits 0
# and its last line is XSTATE PASS.
check-xstate: $(SIM_RTL) $(SIM_MODELS) $(SIM_XSTATE_TB)
	@test -n "$(SIM_RTL)" && test -n "$(SIM_TIMESCALE)" || \
	  { echo "check-xstate: cannot read files and timescale from $(SIM_DESIGN)"; exit 1; }
	@mkdir -p $(SIM_XSTATE_DIR)
	@echo "check-xstate: running $(SIM_XSTATE_TOP)"
	@begin=$$(date +%s%N); \
	timeout $(SIM_XSTATE_SECONDS) $(SIM_RUN) $(SIM_RTL) $(SIM_MODELS) $(SIM_XSTATE_TB) --top $(SIM_XSTATE_TOP) \
	  $(SIM_OPTIONS) > $(SIM_XSTATE_DIR)/run.log 2>&1 < /dev/null; \
	code=$$?; \
	took=$$(awk -v begin=$$begin -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - begin) / 1e9 }'); \
	cat $(SIM_XSTATE_DIR)/run.log; \
	last=$$(tail -n 1 $(SIM_XSTATE_DIR)/run.log); \
	if [ $$code -eq 0 ] && [ "$$last" = "XSTATE PASS" ]; then \
	  echo "check-xstate: passed in $$took s"; \
	elif [ $$code -eq 124 ]; then \
	  echo "check-xstate: FAILED, timed out after $(SIM_XSTATE_SECONDS) s"; exit 1; \
	else \
	  echo "check-xstate: FAILED in $$took s, exit $$code, see $(SIM_XSTATE_DIR)/run.log"; exit 1; \
	fi
