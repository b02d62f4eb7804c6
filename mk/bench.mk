BENCH_DIR ?= build/bench
BENCH_PERIOD ?= 1.111
BENCH_THREADS ?= 4
VERILATOR ?= verilator

BENCH_RTL ?= $(wildcard macros/*.sv) $(wildcard rtl/*.sv) $(wildcard tests/unit/infra/cells/*.sv)
BENCH_SOURCES := model/bago_rte_model.sv tb/bago_rte_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)
BENCH_BINARY := $(BENCH_DIR)/obj/Vbago_rte_tb

# One entry per run; the plusargs of run NAME are +test=NAME plus BENCH_ARGS_NAME.
BENCH_RUNS ?= workload parser ring stream psn replay lost qp_error reset_ring reset_traffic reset_sweep random
BENCH_ARGS_random ?= +seed=3

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -Itb --top-module bago_rte_tb -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

.PHONY: bench bench-build
bench-build: $(BENCH_BINARY)

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=1; \
	done; \
	exit $$failed

bench-%: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$* $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	grep '^FIGURE' $(BENCH_DIR)/$*.log || true; \
	if grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1 | grep -qx 'BENCH PASS' && \
	   ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log; then \
	  printf '%-14s pass  %.1f s\n' $* $$(echo "$$end - $$start" | bc); \
	else \
	  printf '%-14s FAIL  %.1f s\n' $* $$(echo "$$end - $$start" | bc); \
	  grep -m 12 'ERROR' $(BENCH_DIR)/$*.log; \
	  exit 1; \
	fi
