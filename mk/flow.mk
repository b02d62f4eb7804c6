FLOW_WORK := $(ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/bago_rte/$(FLOW_VARIANT)

include $(ROOT)/flow/dont_use.mk

# ORFS's makefile is not safe in parallel (2_1_floorplan.sdc has no rule),
# so it always runs serially, also under make ci's -j2.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts grt route eco swap finish early check-floorplan place-timing

# A stage is built again only when its inputs' content changed, whatever the
# dates of a fresh checkout say (scripts/flow_stamps.py).
STAMPS = python3 $(ROOT)/scripts/flow_stamps.py

define flow-stage
$(1):
	$$(STAMPS) refresh $$(FLOW_RESULTS)
	$$(ORFS) $(2)
	$$(STAMPS) record $$(FLOW_RESULTS) $(1)
endef

$(eval $(call flow-stage,synth,synth))
$(eval $(call flow-stage,floorplan,floorplan))
$(eval $(call flow-stage,place,place))

# The clock tree stage runs our own script. ORFS's run target does not pass
# the script's status through, so the result is tested instead.
cts:
	$(STAMPS) refresh $(FLOW_RESULTS)
	$(ORFS) place
	if [ ! -f $(FLOW_RESULTS)/stamps/cts ] || [ $(FLOW_RESULTS)/3_place.odb -nt $(FLOW_RESULTS)/4_cts.odb ]; then \
	  rm -f $(FLOW_RESULTS)/4_* && \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts && \
	  test -f $(FLOW_RESULTS)/4_1_cts.odb && \
	  cp $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb; \
	fi
	$(STAMPS) record $(FLOW_RESULTS) cts
grt: cts
$(eval $(call flow-stage,grt,grt))
route: grt
$(eval $(call flow-stage,route,route))

# POST-ROUTE ECO
# Setup and hold repair on the routed database with the extracted wires,
# both modes in one round (flow/eco.tcl), from 5_3_fillcell.odb into
# 5_4_eco.odb, routing the whole block again. Then, in a session of its own,
# setup on the new wires is mended by SLVT swaps alone: flow/eco_swap.tcl
# lists them, and flow/eco_swap_apply.tcl applies the list to 5_4_eco.odb
# as read, without an extraction, into 5_5_swap.odb, which stands in for
# 5_route.odb.
eco: route
	$(STAMPS) refresh $(FLOW_RESULTS)
	if [ ! -f $(FLOW_RESULTS)/stamps/eco ] || [ $(FLOW_RESULTS)/5_3_fillcell.odb -nt $(FLOW_RESULTS)/5_4_eco.odb ]; then \
	  rm -f $(FLOW_RESULTS)/5_4_* && \
	  ECO_INPUT_ODB=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_OUTPUT_ODB=$(FLOW_RESULTS)/5_4_eco.odb \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  test -f $(FLOW_RESULTS)/5_4_eco.odb; \
	fi
	$(STAMPS) record $(FLOW_RESULTS) eco

swap: eco
	$(STAMPS) refresh $(FLOW_RESULTS)
	if [ ! -f $(FLOW_RESULTS)/stamps/swap ] || [ $(FLOW_RESULTS)/5_4_eco.odb -nt $(FLOW_RESULTS)/5_5_swap.odb ]; then \
	  rm -f $(FLOW_RESULTS)/5_5_* && \
	  ECO_INPUT_ODB=$(FLOW_RESULTS)/5_4_eco.odb ECO_SWAP_LIST=$(FLOW_RESULTS)/5_5_swap_list.tcl \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_swap && \
	  ECO_INPUT_ODB=$(FLOW_RESULTS)/5_4_eco.odb ECO_SWAP_LIST=$(FLOW_RESULTS)/5_5_swap_list.tcl \
	    ECO_OUTPUT_ODB=$(FLOW_RESULTS)/5_5_swap.odb \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_swap_apply.tcl RUN_LOG_NAME_STEM=5_5_swap_apply && \
	  test -f $(FLOW_RESULTS)/5_5_swap.odb && \
	  cp $(FLOW_RESULTS)/5_5_swap.odb $(FLOW_RESULTS)/5_route.odb; \
	fi
	$(STAMPS) record $(FLOW_RESULTS) swap

# FINISH
# The report writes 6_final.def; the end stubs that KLayout's DEF reader reads
# short are dropped from it (flow/def_wires.py) before the GDS is streamed.
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/bago_rte/$(FLOW_VARIANT)

finish: swap
	$(STAMPS) refresh $(FLOW_RESULTS)
	$(ORFS) $(FLOW_LOGS)/6_report.log
	python3 $(ROOT)/flow/def_wires.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(FLOW_RESULTS)/6_final.def
	$(ORFS) finish
	$(STAMPS) record $(FLOW_RESULTS) finish

# Any ORFS target, for restarting at one stage: make orfs-do-cts
orfs-%:
	$(ORFS) $*

PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_CHECK = CHECK_SETTINGS=$(ROOT)/flow/config.mk \
  openroad -no_splash -threads 2 -exit $(ROOT)/scripts/check_floorplan.tcl

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(PLACED_ODB) --out $(BUILD)/signoff/early

check-floorplan: place
	CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb CHECK_PLACED_ODB=$(PLACED_ODB) $(FLOORPLAN_CHECK)

# CI FLOW
# CI runs its own floorplan and placement in the variant folder base-ci,
# which no stage of the full flow reads. The floorplan is the full flow's
# (the same database), built without the metric reports. The pins are placed
# on the bare floorplan, and global placement runs once, without its
# timing-driven and routability passes and stopping at 20% overflow, which
# is enough for the checks and still legalizes. Detailed placement only
# legalizes, since the floorplan check and the early run need every cell in
# a row and out of the keep-outs. The supply check runs beside them.
CI_VARIANT := $(FLOW_VARIANT)-ci
CI_RESULTS := $(FLOW_WORK)/results/asap7/bago_rte/$(CI_VARIANT)
CI_LOGS := $(FLOW_WORK)/logs/asap7/bago_rte/$(CI_VARIANT)
CI_PLACED_ODB := $(CI_RESULTS)/3_5_place_dp.odb
CI_ORFS = $(ORFS) FLOW_VARIANT=$(CI_VARIANT) SKIP_REPORT_METRICS=1 \
  GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 GLOBAL_PLACEMENT_ARGS='-initial_place_max_iter 5 -overflow 0.2' \
  ENABLE_DPO=0 POST_DETAIL_PLACE_TCL=

.PHONY: ci-flow ci-place ci-supply ci-check-floorplan ci-early

ci-flow: ci-supply ci-check-floorplan ci-early

ci-place: synth
	rm -rf $(CI_RESULTS) $(CI_LOGS)
	mkdir -p $(CI_RESULTS)
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc $(CI_RESULTS)/
	$(CI_ORFS) do-floorplan
	cp $(CI_RESULTS)/2_floorplan.odb $(CI_RESULTS)/3_1_place_gp_skip_io.odb
	$(CI_ORFS) do-3_2_place_iop do-3_3_place_gp
	cp $(CI_RESULTS)/3_3_place_gp.odb $(CI_RESULTS)/3_4_place_resized.odb
	$(CI_ORFS) do-3_5_place_dp

ci-supply: ci-place
	echo 'read_db $(CI_PLACED_ODB)' > $(CI_RESULTS)/supply_check.tcl
	echo 'source $(ROOT)/flow/supply_check.tcl' >> $(CI_RESULTS)/supply_check.tcl
	openroad -no_splash -threads 2 -exit $(CI_RESULTS)/supply_check.tcl > $(CI_LOGS)/supply_check.log 2>&1 \
	  || { tail -20 $(CI_LOGS)/supply_check.log; exit 1; }
	grep PSM- $(CI_LOGS)/supply_check.log

ci-check-floorplan: ci-place
	CHECK_FLOORPLAN_ODB=$(CI_RESULTS)/2_1_floorplan.odb CHECK_PLACED_ODB=$(CI_PLACED_ODB) $(FLOORPLAN_CHECK)

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(CI_PLACED_ODB) --out $(BUILD)/signoff/ci_early

place-timing: place
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/scripts/place_timing.tcl RUN_LOG_NAME_STEM=place_timing_$$mode \
	    TIMING_MODE=$$mode CONSTRAINTS_DIR=$(ROOT)/constraints || exit 1; \
	done
