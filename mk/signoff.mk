# SIGN-OFF
# The whole run from a clean checkout to GDS, then the signoff command and
# the project's own scripts. Every part runs, and make fails if any failed.
SIGNOFF_OUT := $(BUILD)/signoff/full

.PHONY: signoff own-scripts

# A flow variant other than base is signed off with a copy of the
# configuration that names the variant's results, and gets a folder of its
# own. The copy keeps the file name, which gives the design's name.
ifneq ($(FLOW_VARIANT),base)
SIGNOFF_CONFIG := $(BUILD)/signoff/$(FLOW_VARIANT)/bago_rte.toml
SIGNOFF_OUT := $(BUILD)/signoff/full-$(FLOW_VARIANT)
.PHONY: $(SIGNOFF_CONFIG)
$(SIGNOFF_CONFIG):
	mkdir -p $(dir $@)
	sed 's#/bago_rte/base/#/bago_rte/$(FLOW_VARIANT)/#' signoff/bago_rte.toml > $@
	grep -q '/bago_rte/$(FLOW_VARIANT)/6_final.odb' $@
signoff early: $(SIGNOFF_CONFIG)
endif

signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-scripts || status=1; \
	exit $$status

# Each script runs even when an earlier one fails
own-scripts:
	@failed=0; \
	for target in own-checks scan-flush reset-check skew-schedule; do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	exit $$failed

# HAND-OFF VIEWS
# Every view of the routed block, each read back once by the tool that will
# use it. Run after make finish, or with VIEW_ODB naming another routed
# database with its GDS and SPEF beside it.
VIEW_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEW_DIR ?= $(ROOT)/$(BUILD)/views
VIEW_WORK ?= $(ROOT)/$(BUILD)/views_work
VIEW_SIGNOFF ?= $(ROOT)/$(SIGNOFF_OUT)
VIEW_JOBS ?= 3
VIEW_MODELS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)-$(corner)))
VIEW_SDCS := func shift $(foreach model,$(VIEW_MODELS),$(subst -,_,$(model))_top)
VIEW_TOOL = VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) VIEW_ODB=$(abspath $(VIEW_ODB))
VIEW_OPENROAD = $(VIEW_TOOL) openroad -no_splash -threads 1 -exit $(ROOT)/flow/views.tcl
VIEW_STA = $(VIEW_TOOL) sta -no_splash -threads 1 -exit $(ROOT)/flow/views.tcl

.PHONY: views view-copies view-layout view-read-lef view-read-liberty view-read-netlist view-read-gds

# Copies first, since the models read the SPEF, then the written views, then
# the read-backs
views:
	@test -f $(VIEW_ODB) || { echo "views: no database at $(VIEW_ODB)"; exit 1; }
	rm -rf $(VIEW_DIR) $(VIEW_WORK)
	mkdir -p $(VIEW_DIR) $(VIEW_WORK)
	$(MAKE) --no-print-directory view-copies
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) view-layout $(addprefix view-model-,$(VIEW_MODELS))
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) -k view-read-lef view-read-liberty view-read-netlist view-read-gds \
	  $(addprefix view-read-sdc-,$(VIEW_SDCS))
	@echo "views: every view in $(VIEW_DIR) read back"

# Signoff extracts one SPEF per corner. Where its run was made on this very
# database they are handed off, otherwise the flow's single SPEF stands for
# every corner.
view-copies:
	cp $(VIEW_ODB:.odb=.gds) $(VIEW_DIR)/bago_rte.gds
	cp constraints/func.sdc $(VIEW_DIR)/bago_rte_func.sdc
	cp constraints/shift.sdc $(VIEW_DIR)/bago_rte_shift.sdc
	@if cmp -s $(VIEW_SIGNOFF)/layout/final.odb $(VIEW_ODB); then \
	  for corner in SS TT FF; do cp -v $(VIEW_SIGNOFF)/parasitics/$$corner.spef $(VIEW_DIR)/bago_rte_$$corner.spef || exit 1; done; \
	else \
	  echo "views: no signoff run of $(VIEW_ODB) in $(VIEW_SIGNOFF), the flow's SPEF goes to every corner"; \
	  for corner in SS TT FF; do cp -v $(VIEW_ODB:.odb=.spef) $(VIEW_DIR)/bago_rte_$$corner.spef || exit 1; done; \
	fi

view-layout:
	@VIEW_STEP=layout $(VIEW_OPENROAD) > $(VIEW_WORK)/layout.log 2>&1 || { tail -20 $(VIEW_WORK)/layout.log; exit 1; }
	@echo "views: abstract and netlist written"

view-model-%:
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	VIEW_STEP=model VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SPEF=$(VIEW_DIR)/bago_rte_$$corner.spef \
	  $(VIEW_OPENROAD) > $(VIEW_WORK)/model_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/model_$*.log; exit 1; }; \
	test -s $(VIEW_DIR)/bago_rte_$${mode}_$$corner.lib || { echo "views: no timing model of $*"; exit 1; }
	@echo "views: timing model and top-level SDC of $* written"

view-read-lef:
	@VIEW_STEP=read_lef $(VIEW_OPENROAD) > $(VIEW_WORK)/read_lef.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(VIEW_WORK)/read_lef.log || tail -20 $(VIEW_WORK)/read_lef.log; exit $$status

view-read-liberty:
	@VIEW_STEP=read_liberty $(VIEW_STA) > $(VIEW_WORK)/read_liberty.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(VIEW_WORK)/read_liberty.log || tail -20 $(VIEW_WORK)/read_liberty.log; exit $$status

view-read-netlist:
	@VIEW_STEP=read_netlist $(VIEW_STA) > $(VIEW_WORK)/read_netlist.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(VIEW_WORK)/read_netlist.log || tail -20 $(VIEW_WORK)/read_netlist.log; exit $$status

view-read-sdc-%:
	@VIEW_STEP=read_sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_SDC=$(VIEW_DIR)/bago_rte_$*.sdc \
	  $(VIEW_STA) > $(VIEW_WORK)/read_sdc_$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(VIEW_WORK)/read_sdc_$*.log || tail -20 $(VIEW_WORK)/read_sdc_$*.log; exit $$status

view-read-gds:
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	layout = db.Layout(); layout.read(sys.argv[1]); tops = [cell.name for cell in layout.top_cells()]; \
	ok = tops == ["bago_rte"] and layout.layers() > 0; \
	print(("PASS" if ok else "FAIL") + " read_gds: top cells %s, %d cells, %d layers" % (" ".join(tops), layout.cells(), layout.layers())); \
	sys.exit(0 if ok else 1)' $(VIEW_DIR)/bago_rte.gds

# LAYOUT PICTURE
# A small PNG of the routed block's signal wires with the macros' outlines,
# for the README and the run records (runs/route_r18.png came from it)
.PHONY: picture
picture:
	MACRO_ODB=$(FLOW_RESULTS)/6_final.odb MACRO_OUTLINES=$(BUILD)/macros_$(FLOW_VARIANT).txt \
	  openroad -no_splash -exit scripts/macro_outlines.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/6_final.gds $(BUILD)/route_$(FLOW_VARIANT).png 1200 \
	  $(BUILD)/macros_$(FLOW_VARIANT).txt
