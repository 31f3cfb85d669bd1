# Gemlik-VMS build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
BUILD := build
LEVELS := lane voxel top

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help test ci signoff-ci early FORCE

help:
	@echo "make bench        run every testbench run on the RTL"
	@echo "make synth        synthesize every level"
	@echo "make place        floorplan and place every level"
	@echo "make test         the checks that CI runs"
	@echo "make signoff      rebuild every level and run the whole sign-off"

FORCE:

# Remove a stage's output when its recipe fails
# A stage can write its database before a later step fails, and a newer file would
# otherwise stand as built.
.DELETE_ON_ERROR:
