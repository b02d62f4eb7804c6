FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM = asap7
export DESIGN_NAME = bago_rte
export DESIGN_NICKNAME = bago_rte

export VERILOG_FILES ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
export SDC_FILE = $(FLOW_ROOT)/constraints/func.sdc

# MACROS
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. SLVT is for repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/parasitics.tcl

# Repair works at the slow and the fast corner. The macros have a typical
# view only, which is read at both (the SDC derates it).
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call gate_arcs_free,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(call gate_arcs_free,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)

# OpenSTA passes no clock edge through an ICG whose GCLK arc has a when
# condition that case analysis leaves open, so with scan_en held at 0 the
# registers behind the clock gates went untimed in the flow while sign-off
# timed them. The flow reads copies of the sequential libraries without that
# condition, as sign-off does.
GATE_LIB_DIR := $(FLOW_ROOT)/build/libs
ifneq ($(shell $(FLOW_ROOT)/scripts/icg_libraries.sh $(GATE_LIB_DIR) && echo done),done)
  $(error scripts/icg_libraries.sh failed)
endif
gate_arcs_free = $(foreach file,$(1),$(if $(findstring _SEQ_,$(file)),$(GATE_LIB_DIR)/$(notdir $(file)),$(file)))

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_ROOT)/flow/synth.tcl
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1111

# FLOORPLAN
# The outline is frozen with the RTL of cefbba6, where 52% utilization of the
# scan-sized cells and the macros gave it (plan, Core size). A later netlist
# must not move it, so it is fixed here and utilization is measured instead.
export DIE_AREA = 0 0 514.56 132.03
export CORE_AREA = 2.16 2.16 512.352 129.87
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export TAPCELL_TCL = $(FLOW_ROOT)/flow/taps.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/supply_check.tcl
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The stage runs flow/cts.tcl in place of the stock script (see mk/flow.mk).
# It builds its own trees and repairs with the SDC read again on the built
# tree. SDC_FILE is unset by then, so the path goes under a name of our own.
export BAGO_SDC_FILE = $(FLOW_ROOT)/constraints/func.sdc

# Repair from the tree on. Hold gets a margin above the SDC's 8 ps of
# uncertainty: extraction after routing moves hold by a few ps either way (at
# 5 ps, the routed block of r12 read -3.3 ps at FF in sign-off on endpoints
# that the flow had left at +5), and hold inside a block reads a few ps worse
# in flat timing at the top than in the block alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/grt_pre.tcl
# Clock nets above the leaves route on M6 and M7 (11.9 and 12.5 ohm/um
# against 19.3 on M5), since they have default width (flow/clock_tree.tcl).
# The platform's M4 left the latest core sink 40 ps later.
export MIN_CLK_ROUTING_LAYER = M6

# DETAILED ROUTE
# V1 keep-outs at the clock gates' own cuts during the route, since the
# router keeps only 18 nm from them and the deck asks 23 nm at a corner
# (flow/via_keepout.tcl)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_post.tcl

# ECO
# Setup and hold after routing, repaired on the extracted wires
# (flow/eco.tcl), and the block routed again from its guides. The new route
# moves slack by a few ps on a path either way: r15's sign-off read 481 func
# and 700 shift endpoints under 10 ps of hold at FF, and setup at SS came
# out 4.2 ps under the repair's estimate on r25. Both margins are 10 ps.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10

# ROUTED SWAP
# Setup at SS on the ECO's new route, repaired by SLVT swaps alone, which
# keep the routes (flow/eco_swap.tcl); the margin covers the difference
# between the flow's extraction and sign-off's. A swap is taken back where
# hold at its output falls under half of ECO_HOLD_MARGIN.
export ECO_ROUTED_SETUP_MARGIN = 3

# FINISH
