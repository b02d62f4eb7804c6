# SCAN FLUSH AND RESET CHECK
SIM_DIR := $(BUILD)/sim
SIM_THREADS := 2
NETLIST_ODB ?= $(FLOW_RESULTS)/6_final.odb

# Power-up with all three resets asserted together, then each released last
RESET_RUNS := together core_last:+core_edges=40 mac_last:+mac_edges=40 ring_last:+ring_edges=12

.PHONY: scan-flush reset-check sim-selftest

scan-flush:
	@SIM_THREADS=$(SIM_THREADS) tests/scan/netlist.sh $(NETLIST_ODB) $(SIM_DIR)/scan
	@SIM_THREADS=$(SIM_THREADS) tests/scan/flush.sh $(SIM_DIR)/scan/netlist.v $(SIM_DIR)/scan

reset-check:
	@tests/reset_x/run.sh rtl $(SIM_DIR)/reset_x $(RESET_RUNS)

sim-selftest:
	@SIM_THREADS=$(SIM_THREADS) tests/scan/netlist.sh $(NETLIST_ODB) $(SIM_DIR)/selftest/scan
	@failed=0; \
	SIM_THREADS=$(SIM_THREADS) tests/scan/selftest.sh $(SIM_DIR)/selftest/scan/netlist.v $(SIM_DIR)/selftest/scan || failed=1; \
	tests/reset_x/selftest.sh $(SIM_DIR)/selftest/reset_x || failed=1; \
	exit $$failed
