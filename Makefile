# Bago-RTE block build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
SIGNOFF_CONFIG := signoff/bago_rte.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci signoff-ci lint help
all: place

include mk/flow.mk $(filter-out mk/flow.mk,$(sort $(wildcard mk/*.mk)))

# CHECKS IN CI
# The signoff checks run beside the CI flow (see mk/flow.mk), whose three
# checks on the legalized placement then run side by side.
CI_JOBS ?= 6

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

ci:
	$(MAKE) --no-print-directory --output-sync=target -j4 signoff-ci ci-flow

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module bago_rte $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') macros/*.sv tests/unit/infra/cells/*.sv

help:
	@echo "targets: bench model synth floorplan place cts grt route finish signoff own-scripts early check-floorplan signoff-ci ci-place ci-flow ci lint"
