# OWN PHYSICAL CHECKS
# Clock tree insertion and skew, SLVT share, hold-buffer area and
# utilization, on the final database unless CHECK_ODB names another.
CHECK_BUILD ?= $(BUILD)/checks
CHECK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_FLOORPLAN_ODB ?= $(dir $(CHECK_ODB))2_1_floorplan.odb
CHECK_THREADS ?= 2
CHECK_LIMITS ?=
CHECK_OFFSETS ?=

# The final stage writes one SPEF, read at both corners. Any other database
# gets parasitics estimated from its placement.
CHECK_SPEF ?= $(if $(filter %6_final.odb,$(CHECK_ODB)),$(CHECK_ODB:.odb=.spef))
CHECK_SPEF_SLOW ?= $(CHECK_SPEF)
CHECK_SPEF_FAST ?= $(CHECK_SPEF)

# The selftest points these at its bad inputs
run_odb = $(CHECK_ODB)
run_floorplan = $(CHECK_FLOORPLAN_ODB)
run_limits = $(CHECK_LIMITS)
run_offsets = $(CHECK_OFFSETS)
CHECK_RUN = CHECK_ODB=$(run_odb) CHECK_FLOORPLAN_ODB=$(run_floorplan) CHECK_BUILD=$(abspath $(CHECK_BUILD)) \
  CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
  CHECK_LIMITS=$(run_limits) CHECK_OFFSETS=$(run_offsets) \
  openroad -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: own-checks clock-tree cell-checks checks-selftest

own-checks:
	@failed=0; \
	$(MAKE) --no-print-directory clock-tree || failed=1; \
	$(MAKE) --no-print-directory cell-checks || failed=1; \
	exit $$failed

# One openroad session for each mode and corner, since with both corners
# loaded the latencies mix
clock-tree:
	@failed=0; \
	for run in func-slow func-fast shift-slow shift-fast; do \
	  $(MAKE) --no-print-directory clock-tree-$$run || failed=1; \
	done; \
	exit $$failed

clock-tree-%:
	@mkdir -p $(CHECK_BUILD); rm -f $(CHECK_BUILD)/clock_tree_$*.rpt
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_REPORT=$(CHECK_BUILD)/clock_tree_$*.rpt \
	  $(CHECK_RUN) scripts/clock_tree.tcl > $(CHECK_BUILD)/clock_tree_$*.log 2>&1; \
	status=$$?; \
	cat $(CHECK_BUILD)/clock_tree_$*.rpt 2>/dev/null || tail -20 $(CHECK_BUILD)/clock_tree_$*.log; \
	exit $$status

cell-checks:
	@mkdir -p $(CHECK_BUILD); rm -f $(CHECK_BUILD)/cell_checks.rpt
	@CHECK_REPORT=$(CHECK_BUILD)/cell_checks.rpt $(CHECK_RUN) scripts/cell_checks.tcl > $(CHECK_BUILD)/cell_checks.log 2>&1; \
	status=$$?; \
	cat $(CHECK_BUILD)/cell_checks.rpt 2>/dev/null || tail -20 $(CHECK_BUILD)/cell_checks.log; \
	exit $$status

# SELFTEST
# Each check is run on a bad input and must fail there with the line named.
# The edited databases are scratch copies in the build folder.
CHECK_CASES := tests/cases/checks
CHECK_SCRATCH := $(CHECK_BUILD)/selftest
SELFTEST_CASES := insertion offsets unclocked slvt hold utilization floorplan

checks-selftest:
	@passed=0; failed=0; \
	for case in $(SELFTEST_CASES); do \
	  if $(MAKE) --no-print-directory checks-selftest-$$case; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks-selftest: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

checks-selftest-insertion: run_limits = $(CHECK_CASES)/clock_limits_10ps.limits
checks-selftest-insertion: selftest_run = CHECK_MODE=func CHECK_CORNER=slow $(CHECK_RUN) scripts/clock_tree.tcl
checks-selftest-insertion: selftest_line = ^FAIL insertion/func/slow/core_clk:

checks-selftest-offsets: run_offsets = $(CHECK_CASES)/late_bank.offsets
checks-selftest-offsets: selftest_run = CHECK_MODE=func CHECK_CORNER=slow $(CHECK_RUN) scripts/clock_tree.tcl
checks-selftest-offsets: selftest_line = ^FAIL skew/func/slow/core_clk: .* to u_replay_buffer.u_bank0_hi.u_macro/clk,

checks-selftest-unclocked: run_odb = $(CHECK_SCRATCH)/unclocked.odb
checks-selftest-unclocked: selftest_edit = $(CHECK_CASES)/loose_macro_clock.tcl $(CHECK_ODB)
checks-selftest-unclocked: selftest_run = CHECK_MODE=func CHECK_CORNER=slow $(CHECK_RUN) scripts/clock_tree.tcl
checks-selftest-unclocked: selftest_line = ^FAIL clocked/func/slow: 1 clock pins get no clock, such as u_ack_context.u_ctx1.u_macro/wclk

checks-selftest-slvt: run_odb = $(CHECK_SCRATCH)/slvt.odb
checks-selftest-slvt: selftest_edit = $(CHECK_CASES)/slvt_swap.tcl $(CHECK_ODB)
checks-selftest-slvt: selftest_run = $(CHECK_RUN) scripts/cell_checks.tcl
checks-selftest-slvt: selftest_line = ^FAIL slvt_share:

checks-selftest-hold: run_odb = $(CHECK_SCRATCH)/hold.odb
checks-selftest-hold: selftest_edit = $(CHECK_CASES)/hold_buffers.tcl $(CHECK_ODB)
checks-selftest-hold: selftest_run = $(CHECK_RUN) scripts/cell_checks.tcl
checks-selftest-hold: selftest_line = ^FAIL hold_buffer_area: [0-9]* buffers ([0-9]* from repair_timing, [1-9][0-9]* from the ECO)

checks-selftest-utilization: run_floorplan = $(CHECK_SCRATCH)/utilization.odb
checks-selftest-utilization: selftest_edit = $(CHECK_CASES)/floorplan_without_replay.tcl $(CHECK_FLOORPLAN_ODB)
checks-selftest-utilization: selftest_run = $(CHECK_RUN) scripts/cell_checks.tcl
checks-selftest-utilization: selftest_line = ^FAIL utilization_floorplan:

# The floorplan check without the pending list, on a floorplan without the
# replay columns
checks-selftest-floorplan: run_floorplan = $(CHECK_SCRATCH)/floorplan.odb
checks-selftest-floorplan: selftest_edit = $(CHECK_CASES)/floorplan_without_replay.tcl $(CHECK_FLOORPLAN_ODB)
checks-selftest-floorplan: selftest_run = CHECK_PENDING=/dev/null CHECK_FLOORPLAN_ODB=$(run_floorplan) \
  CHECK_PLACED_ODB=$(dir $(CHECK_FLOORPLAN_ODB))3_place.odb $(FLOORPLAN_CHECK)
checks-selftest-floorplan: selftest_line = ^FAIL utilization:

# A case with an edit script first writes its scratch database, then the
# check must fail and print the case's line
checks-selftest-%:
	@mkdir -p $(CHECK_SCRATCH)
	@if [ -n "$(selftest_edit)" ]; then \
	  set -- $(selftest_edit); \
	  SELFTEST_INPUT=$$2 SELFTEST_OUTPUT=$(CHECK_SCRATCH)/$*.odb openroad -no_splash -threads $(CHECK_THREADS) -exit $$1 \
	    > $(CHECK_SCRATCH)/$*_edit.log 2>&1 || { echo "$*: the edit did not run, see $(CHECK_SCRATCH)/$*_edit.log"; exit 1; }; \
	fi
	@if $(selftest_run) > $(CHECK_SCRATCH)/$*.log 2>&1; then \
	  echo "$*: passed on a bad input"; exit 1; \
	elif grep -q -- '$(selftest_line)' $(CHECK_SCRATCH)/$*.log; then \
	  echo "$*: failed as expected, $$(grep -m 1 -- '$(selftest_line)' $(CHECK_SCRATCH)/$*.log | cut -c 1-160)"; \
	else \
	  echo "$*: failed without '$(selftest_line)', see $(CHECK_SCRATCH)/$*.log"; exit 1; \
	fi

# SKEW SCHEDULE
# The arrival of every sink in each mode at SS and FF, one session each,
# then the schedule judged against them and its table written. The arrival
# files are kept, so that another schedule is judged without a new session.
SKEW_SCHEDULE ?= flow/skew_schedule.offsets
SKEW_RUN ?= r06
SKEW_BUILD = $(CHECK_BUILD)/skew
SKEW_RST ?= $(SKEW_BUILD)/skew_schedule.rst
SKEW_SESSIONS := func-slow func-fast shift-slow shift-fast
SKEW_ARRIVALS = $(foreach session,$(SKEW_SESSIONS),$(SKEW_BUILD)/arrivals_$(session).tsv)

.PHONY: skew-schedule skew-table

skew-schedule: $(SKEW_ARRIVALS)
	@python3 scripts/skew_schedule.py --schedule $(SKEW_SCHEDULE) --run $(SKEW_RUN) --rst $(SKEW_RST) $(SKEW_ARRIVALS)

# The table of the integration notes. It is written whatever the verdict,
# and only a check that could not run leaves it out.
skew-table:
	rm -f $(SKEW_BUILD)/table.rst
	-$(MAKE) --no-print-directory skew-schedule SKEW_RST=$(abspath $(SKEW_BUILD))/table.rst
	cp $(SKEW_BUILD)/table.rst scripts/skew_schedule.rst

$(SKEW_BUILD)/arrivals_%.tsv: $(CHECK_ODB) scripts/skew_schedule.tcl scripts/libraries.tcl scripts/icg_libraries.sh \
  constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(SKEW_BUILD)
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	spef=$$([ $$corner = slow ] && echo '$(CHECK_SPEF_SLOW)' || echo '$(CHECK_SPEF_FAST)'); \
	SKEW_ODB=$(CHECK_ODB) SKEW_MODE=$$mode SKEW_CORNER=$$corner SKEW_SPEF=$$spef SKEW_OUT=$(abspath $@) \
	  SKEW_WORK=$(abspath $(SKEW_BUILD)) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/skew_schedule.tcl \
	  > $(SKEW_BUILD)/arrivals_$*.log 2>&1 || { grep '^FAIL' $(SKEW_BUILD)/arrivals_$*.log || tail -20 $(SKEW_BUILD)/arrivals_$*.log; exit 1; }

SELFTEST_CASES += skew
checks-selftest-skew: selftest_run = $(MAKE) --no-print-directory skew-schedule \
  SKEW_SCHEDULE=tests/cases/skew/impossible_offset.offsets SKEW_RST=$(abspath $(CHECK_SCRATCH))/skew_schedule.rst
checks-selftest-skew: selftest_line = ^FAIL offset/u_replay_buffer.u_bank0_hi.u_macro/clk: +300 ps from nominal

# REPORTS FOR THE INTEGRATION NOTES
# Port slacks and port register latencies (scripts/port_report.tcl), one
# session for each mode and corner, and the clock path breakdown of the core
# tree at SS in both modes (scripts/clock_breakdown.tcl), on the final
# database with signoff's parasitics. They judge nothing: signoff times the
# ports, and the clock tree check judges the tree.
REPORT_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
REPORT_BUILD = $(CHECK_BUILD)/reports
PORT_REPORTS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)-$(corner)))

.PHONY: port-report clock-breakdown
port-report: $(addprefix port-report-,$(PORT_REPORTS))
clock-breakdown: clock-breakdown-func clock-breakdown-shift

port-report-%:
	@mkdir -p $(REPORT_BUILD)
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	CHECK_ODB=$(CHECK_ODB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$(REPORT_SPEF_DIR)/$$corner.spef \
	  CHECK_BUILD=$(abspath $(CHECK_BUILD)) PORT_REPORT=$(abspath $(REPORT_BUILD))/ports_$*.txt \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/port_report.tcl > $(REPORT_BUILD)/ports_$*.log 2>&1 \
	  || { grep '^FAIL' $(REPORT_BUILD)/ports_$*.log || tail -20 $(REPORT_BUILD)/ports_$*.log; exit 1; }
	@cat $(REPORT_BUILD)/ports_$*.txt

clock-breakdown-%:
	@mkdir -p $(REPORT_BUILD)
	@clock=$$([ $* = shift ] && echo scan_clk || echo core_clk); \
	CHECK_ODB=$(CHECK_ODB) CHECK_MODE=$* CHECK_CORNER=slow CHECK_SPEF_SLOW=$(REPORT_SPEF_DIR)/SS.spef \
	  BREAKDOWN_CLOCK=$$clock CHECK_BUILD=$(abspath $(CHECK_BUILD)) BREAKDOWN_REPORT=$(abspath $(REPORT_BUILD))/breakdown_$*.txt \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_breakdown.tcl > $(REPORT_BUILD)/breakdown_$*.log 2>&1 \
	  || { grep '^FAIL' $(REPORT_BUILD)/breakdown_$*.log || tail -20 $(REPORT_BUILD)/breakdown_$*.log; exit 1; }
	@cat $(REPORT_BUILD)/breakdown_$*.txt
