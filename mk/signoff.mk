# SIGN-OFF
# The whole run from a clean checkout to GDS, then the signoff command and
# the project's own scripts. Every part runs, and make fails if any failed.
SIGNOFF_OUT := $(BUILD)/signoff/full

.PHONY: signoff own-scripts

signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-scripts || status=1; \
	exit $$status

# Each script runs even when an earlier one fails
own-scripts:
	@failed=0; \
	for target in own-checks scan-flush reset-check; do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	exit $$failed

# HAND-OFF VIEWS
# GDS, netlist, SPEF and SDC of the routed block, its LEF abstract and a
# timing model for each corner, each corner written in a session of its own.
VIEW_DIR := $(ROOT)/$(BUILD)/views

.PHONY: views

views: finish
	mkdir -p $(VIEW_DIR)
	for corner in slow fast; do \
	  rm -f $(VIEW_DIR)/bago_rte_$$corner.lib; \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	    VIEW_DIR=$(VIEW_DIR) VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef; \
	  test -f $(VIEW_DIR)/bago_rte_$$corner.lib || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEW_DIR)/bago_rte.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEW_DIR)/bago_rte.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEW_DIR)/bago_rte.spef
	cp constraints/func.sdc constraints/shift.sdc $(VIEW_DIR)/
