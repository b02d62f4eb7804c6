# Bago-RTE block build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
SIGNOFF_CONFIG := signoff/bago_rte.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci ci-flow signoff-ci lint help
all: place

include $(sort $(wildcard mk/*.mk))

# CHECKS IN CI
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

# The signoff checks and the flow through detailed placement run side by
# side. Global placement leaves cells inside the macro keep-outs, so the
# floorplan check and the early run take the legalized database.
ci:
	$(MAKE) --no-print-directory -j2 signoff-ci ci-flow

ci-flow:
	$(MAKE) --no-print-directory check-floorplan early

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module bago_rte $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') macros/*.sv tests/unit/infra/cells/*.sv

help:
	@echo "targets: bench model synth floorplan place cts grt route finish signoff own-scripts early check-floorplan signoff-ci ci lint"
