# Bago-RTE block build

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
SIGNOFF_CONFIG := signoff/bago_rte.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci signoff-ci lint help
all: place

include $(sort $(wildcard mk/*.mk))

# CHECKS IN CI
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

ci: signoff-ci place check-floorplan early

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module bago_rte $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') macros/*.sv

help:
	@echo "targets: bench model synth floorplan place early check-floorplan signoff-ci ci lint"
