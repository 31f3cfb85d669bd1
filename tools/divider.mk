# Voxel divider testbench of the grade

# Include once
# The speed grade's make include can pull this file in, and it also runs on its own.
ifndef DIVIDER_MK
DIVIDER_MK := 1

include tools/tools.mk

BUILD ?= build

DIVIDER_DIR ?= $(BUILD)/divider_8533
DIVIDER_PACKAGE := rtl_8533/gemlik_pkg.sv
DIVIDER_SOURCE := rtl_8533/voxel_divider.sv
DIVIDER_TB := tests/divider/voxel_divider_tb.sv
DIVIDER_TOP := voxel_divider_tb
DIVIDER_SEEDS ?= 1 2 3
DIVIDER_SECONDS := 60
DIVIDER_MUTANTS ?= 2 13 20
DIVIDER_MUTANT_SEED ?= 1
DIVIDER_PATCH_DIR ?= tests/faults
DIVIDER_PATCHES = $(foreach mutant,$(DIVIDER_MUTANTS),$(DIVIDER_PATCH_DIR)/grade_divider_mutant_$(mutant).patch)

# Run the testbench on a divider source
# Arguments: source, seed, log. Sets code and took.
define DIVIDER_RUN
mkdir -p $${3%/*}; \
begin=$$(date +%s%N); \
timeout $(DIVIDER_SECONDS) $(SIM_RUN) $(DIVIDER_PACKAGE) $$1 $(DIVIDER_TB) --top $(DIVIDER_TOP) \
  $(SIM_OPTIONS) --cache $${3%/*}/cache +seed=$$2 > $$3 2>&1 < /dev/null; \
code=$$?; \
took=$$(awk -v begin=$$begin -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - begin) / 1e9 }')
endef

.PHONY: divider-8533 divider-8533-mutants

# Every seed must pass: exit 0 and DIVIDER PASS as the last line.
divider-8533: $(DIVIDER_PACKAGE) $(DIVIDER_SOURCE) $(DIVIDER_TB)
	@test -n "$(DIVIDER_DIR)" || { echo "divider: DIVIDER_DIR is empty"; exit 1; }
	@test -n "$(strip $(DIVIDER_SEEDS))" || { echo "divider: DIVIDER_SEEDS is empty"; exit 1; }
	@rm -rf $(DIVIDER_DIR)/clean
	@failed=0; \
	for seed in $(DIVIDER_SEEDS); do \
	  set -- $(DIVIDER_SOURCE) $$seed $(DIVIDER_DIR)/clean/seed_$$seed.log; \
	  echo "divider: running seed $$seed on $(DIVIDER_SOURCE)"; \
	  $(DIVIDER_RUN); \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$3)" = "DIVIDER PASS" ]; then \
	    echo "divider: seed $$seed passed in $$took s, $$(grep -o '[0-9]* beats checked, [0-9]* dropped' $$3 | tail -n 1)"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "divider: seed $$seed FAILED, timed out after $(DIVIDER_SECONDS) s, see $$3"; failed=1; \
	  else \
	    echo "divider: seed $$seed FAILED in $$took s, exit $$code: $$(grep -m1 'DIVIDER FAIL' $$3 || tail -n 1 $$3)"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Plant each mutant in a copy of the divider. The testbench must stop on a
# wrong output beat, so a run that fails to build, times out or fails for
# another reason does not count as a kill.
divider-8533-mutants: divider-8533 $(DIVIDER_PATCHES)
	@test -n "$(DIVIDER_DIR)" || { echo "divider: DIVIDER_DIR is empty"; exit 1; }
	@test -n "$(strip $(DIVIDER_MUTANTS))" || { echo "divider: DIVIDER_MUTANTS is empty"; exit 1; }
	@survived=0; \
	for mutant in $(DIVIDER_MUTANTS); do \
	  patch_file=$(DIVIDER_PATCH_DIR)/grade_divider_mutant_$$mutant.patch; \
	  folder=$(DIVIDER_DIR)/mutant_$$mutant; \
	  rm -rf $$folder; \
	  mkdir -p $$folder/src/$(dir $(DIVIDER_SOURCE)); \
	  cp $(DIVIDER_SOURCE) $$folder/src/$(DIVIDER_SOURCE); \
	  patch -p1 -s -d $$folder/src --no-backup-if-mismatch < $$patch_file || \
	    { echo "divider: $$patch_file does not apply"; exit 1; }; \
	  if cmp -s $(DIVIDER_SOURCE) $$folder/src/$(DIVIDER_SOURCE); then \
	    echo "divider: $$patch_file changes nothing"; exit 1; fi; \
	  set -- $$folder/src/$(DIVIDER_SOURCE) $(DIVIDER_MUTANT_SEED) $$folder/seed_$(DIVIDER_MUTANT_SEED).log; \
	  echo "divider: running seed $(DIVIDER_MUTANT_SEED) on mutant $$mutant"; \
	  $(DIVIDER_RUN); \
	  if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -q '^DIVIDER FAIL: beat' $$3; then \
	    echo "divider: mutant $$mutant killed in $$took s: $$(grep -m1 '^DIVIDER FAIL: beat' $$3)"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "divider: mutant $$mutant NOT KILLED, timed out after $(DIVIDER_SECONDS) s, see $$3"; survived=1; \
	  elif [ $$code -eq 0 ]; then \
	    echo "divider: mutant $$mutant NOT KILLED, the testbench passed"; survived=1; \
	  else \
	    echo "divider: mutant $$mutant NOT KILLED, exit $$code without a wrong beat: $$(grep -m1 'DIVIDER FAIL' $$3 || tail -n 1 $$3)"; \
	    survived=1; \
	  fi; \
	done; \
	[ $$survived -eq 0 ]

endif
