# The project's own checks of the targets that sign-off does not measure, on the newest layout

include tools/gate_sim.mk

CHECKS := scan-shift xprop xprop-powerup hold-tt hold-fix vt-share clock-tree floorplan-figures
CHECKS_DIR := $(BUILD)/checks
CHECK_TIME_LIMIT := 20m
CHECK_THREADS := 4
CHECK_CASES := tests/cases

# The newest database of the layout, and the parasitics that the final stage extracts. Without a
# SPEF the timing checks estimate the wires from the placement.
CHECK_DB ?= $(firstword $(wildcard $(addprefix $(LAYOUT)/,final.odb route_detail.odb route_global.odb cts.odb)) \
	$(LAYOUT)/place.odb)
CHECK_SPEF ?= $(if $(filter %/final.odb,$(CHECK_DB)),$(wildcard $(LAYOUT)/final.spef))
SCAN_CHAIN_REPORT := $(LAYOUT)/reports/scan_chains.rpt
MACRO_MODELS := $(filter rtl/macros/%,$(DESIGN_FILES))

XPROP_RUNS := xprop-synth xprop-layout xprop-powerup-synth xprop-powerup-layout xprop-powerup-rtl
$(CHECKS) checks-bad layout-views $(XPROP_RUNS): PNR_THREADS := $(CHECK_THREADS)
$(CHECKS) checks-bad layout-views $(XPROP_RUNS): SIM_THREADS := $(CHECK_THREADS)

# $(call run_check,NAME,COMMAND) runs one check under the time limit, with its log in the checks
# folder. It passes only when the command exits 0 and prints a PASS line and no FAIL line.
define run_check
	@mkdir -p $(CHECKS_DIR)
	@start=$$(date +%s); status=0; \
	timeout $(CHECK_TIME_LIMIT) $(2) > $(CHECKS_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|note:|figure:) ' $(CHECKS_DIR)/$(1).log || true; \
	if [ $$status -eq 124 ]; then \
		echo "FAIL $(1): timed out after $(CHECK_TIME_LIMIT)"; \
	elif [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(CHECKS_DIR)/$(1).log; then \
		tail -n 20 $(CHECKS_DIR)/$(1).log; echo "FAIL $(1): could not run, exit $$status"; \
	elif [ $$status -eq 0 ] && { grep -q '^FAIL ' $(CHECKS_DIR)/$(1).log || ! grep -q '^PASS ' $(CHECKS_DIR)/$(1).log; }; then \
		echo "FAIL $(1): no clean verdict in $(CHECKS_DIR)/$(1).log"; status=1; \
	fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# $(call expect_failure,NAME,COMMAND) runs a check on its bad case, which must end in a FAIL line
# on its figures, not in a failure to run.
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	timeout $(CHECK_TIME_LIMIT) $(2) > $(CHECKS_DIR)/$(1)-bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep '^FAIL ' $(CHECKS_DIR)/$(1)-bad.log | grep -vq 'could not run'; then \
		grep '^FAIL ' $(CHECKS_DIR)/$(1)-bad.log | sed 's/^/bad case: /'; \
	else \
		tail -n 20 $(CHECKS_DIR)/$(1)-bad.log; echo "FAIL $(1): the bad case did not fail on its figures"; exit 1; \
	fi
endef

# layout timing, in the router's shell
# $(call timing_env,DATABASE,SPEF,FUNC_SDC,SHIFT_SDC)
timing_env = env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(1) CHECK_SPEF='$(2)' FUNC_SDC=$(3) SHIFT_SDC=$(4) \
	CHECK_OUT=$(CHECKS_DIR)

.PHONY: checks checks-bad $(CHECKS)

# Every check runs even when one before it fails, and all read the same database.
checks:
	@echo "checks on $(CHECK_DB), parasitics $(or $(CHECK_SPEF),estimated)"
	@failed=0; passed=0; \
	for check in checks-bad $(CHECKS); do \
		if $(MAKE) -s --no-print-directory $$check CHECK_DB=$(CHECK_DB) CHECK_SPEF='$(CHECK_SPEF)'; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# netlist and DEF of the database
CHECK_VIEWS = $(CHECKS_DIR)/$(notdir $(basename $(CHECK_DB)))

.PHONY: layout-views
layout-views:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECK_VIEWS).v $(CHECK_VIEWS).def
	@$(call timing_env,$(CHECK_DB),,$(FUNC_SDC),$(SHIFT_SDC)) CHECK_VIEWS=$(CHECK_VIEWS) \
		$(call place_and_route,scripts/write_views.tcl) > $(CHECKS_DIR)/layout_views.log 2>&1 \
		|| { tail -n 5 $(CHECKS_DIR)/layout_views.log; echo "FAIL layout views: none written from $(CHECK_DB)"; exit 1; }

# scan shift
scan_shift = python3 scripts/scan_shift.py --platform-dir $(PLATFORM_DIR) \
	--models tests/cases/asap7_sequential.v $(MACRO_MODELS) --testbench tests/scan_shift/scan_shift_tb.sv \
	--simulate '$(call simulate_gates,$(1)/files.f,scan_shift_tb)' --out $(1)

scan-shift: layout-views
	$(call run_check,scan-shift,$(call scan_shift,$(CHECKS_DIR)/scan_shift) --netlist $(CHECK_VIEWS).v \
		--chains $(SCAN_CHAIN_REPORT))

# four-state reset, on the synthesized netlist and on the layout's
xprop = python3 scripts/xprop.py --platform-dir $(PLATFORM_DIR) --models $(MACRO_MODELS) \
	--testbench tests/xprop/xprop_tb.sv --simulate '$(call simulate_gates,$(1)/files.f,xprop_tb)' --out $(1)

xprop: layout-views
	@status=0; \
	$(MAKE) -s --no-print-directory xprop-synth || status=1; \
	$(MAKE) -s --no-print-directory xprop-layout || status=1; \
	exit $$status

.PHONY: xprop-synth xprop-layout
xprop-synth:
	$(call run_check,xprop-synth,$(call xprop,$(CHECKS_DIR)/xprop_synth) --netlist $(SYNTH_NETLIST))

xprop-layout:
	$(call run_check,xprop-layout,$(call xprop,$(CHECKS_DIR)/xprop_layout) --netlist $(CHECK_VIEWS).v)

# power-up with lrst_n at its shortest, and a counter read in the first cycle that the ring performs,
# on the synthesized netlist, the layout's and the RTL
# $(call xprop_powerup,OUT_DIR,SIMULATE)
xprop_powerup = python3 scripts/xprop.py --name xprop-powerup --reads 2 --testbench tests/xprop/xprop_tb.sv \
	--out $(1) --simulate '$(2) +powerup'
xprop_powerup_gates = $(call xprop_powerup,$(1),$(call simulate_gates,$(1)/files.f,xprop_tb)) \
	--platform-dir $(PLATFORM_DIR) --models $(MACRO_MODELS)

xprop-powerup: layout-views
	@status=0; \
	for run in xprop-powerup-synth xprop-powerup-layout xprop-powerup-rtl; do \
		$(MAKE) -s --no-print-directory $$run || status=1; \
	done; \
	exit $$status

.PHONY: xprop-powerup-synth xprop-powerup-layout xprop-powerup-rtl
xprop-powerup-synth:
	$(call run_check,xprop-powerup-synth,$(call xprop_powerup_gates,$(CHECKS_DIR)/xprop_powerup_synth) \
		--netlist $(SYNTH_NETLIST))

xprop-powerup-layout:
	$(call run_check,xprop-powerup-layout,$(call xprop_powerup_gates,$(CHECKS_DIR)/xprop_powerup_layout) \
		--netlist $(CHECK_VIEWS).v)

# The RTL instantiates the clock gate cell, whose model comes from our own cell models.
XPROP_POWERUP_RTL := $(CHECKS_DIR)/xprop_powerup_rtl

xprop-powerup-rtl:
	$(call run_check,xprop-powerup-rtl,$(call xprop_powerup,$(XPROP_POWERUP_RTL),$(call simulate_rtl_reset,$(XPROP_POWERUP_RTL)/files.f,xprop_tb)) \
		--models $(CHECK_CASES)/asap7_sequential.v $(MACRO_MODELS) --rtl $(RTL))

# hold at TT, both modes
hold-tt:
	$(call run_check,hold-tt,$(call timing_env,$(CHECK_DB),$(CHECK_SPEF),$(FUNC_SDC),$(SHIFT_SDC)) \
		CHECK_CORNER=TT CHECK_VERDICT=hold-tt $(call place_and_route,scripts/hold_slack.tcl))

# hold-fixing cells, with the worst hold slack of every corner and mode as figures
hold_fix = sh -c 'for corner in SS TT FF; do \
	CHECK_CORNER=$$corner $(call place_and_route,scripts/hold_slack.tcl) || exit 1; done; \
	$(call place_and_route,scripts/hold_fix.tcl)'

hold-fix:
	$(call run_check,hold-fix,$(call timing_env,$(CHECK_DB),$(CHECK_SPEF),$(FUNC_SDC),$(SHIFT_SDC)) $(hold_fix))

# SLVT share
vt-share: layout-views
	$(call run_check,vt-share,python3 scripts/vt_share.py --netlist $(CHECK_VIEWS).v)

# skew and insertion delay at the slow corner
clock-tree:
	$(call run_check,clock-tree,$(call timing_env,$(CHECK_DB),$(CHECK_SPEF),$(FUNC_SDC),$(SHIFT_SDC)) \
		$(call place_and_route,scripts/clock_tree.tcl))

# outline and utilization, by the floorplan check's own items
floorplan_figures = $(check_floorplan) --pin-order $(PIN_ORDER) --only outline --only utilization \
	--only start_utilization

floorplan-figures: layout-views
	$(call run_check,floorplan-figures,$(floorplan_figures) --def $(CHECK_VIEWS).def --netlist $(SYNTH_NETLIST))

# bad cases
# bad_rob_top holds a broken chain and a valid without reset. skewed_block is a small placed block
# whose lclk capture flop hangs eight buffers behind its launch flop, with hold buffers, SLVT cells,
# a 2:1 die and a low utilization.
SKEWED := $(CHECK_CASES)/skewed_block
skewed_timing = $(call timing_env,$(SKEWED)/skewed_block.def,,$(SKEWED)/skewed_func.sdc,$(SKEWED)/skewed_shift.sdc) \
	CHECK_OUT=$(CHECKS_DIR)/bad

checks-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call expect_failure,scan-shift,$(call scan_shift,$(CHECKS_DIR)/scan_shift_bad) \
		--netlist $(CHECK_CASES)/bad_rob_top/rob_top.v --chains $(CHECK_CASES)/bad_rob_top/scan_chains.rpt)
	$(call expect_failure,xprop,$(call xprop,$(CHECKS_DIR)/xprop_bad) --netlist $(CHECK_CASES)/bad_rob_top/rob_top.v)
	$(call expect_failure,xprop-powerup,$(call xprop_powerup_gates,$(CHECKS_DIR)/xprop_powerup_bad) \
		--netlist $(CHECK_CASES)/bad_rob_top/rob_top.v)
	$(call expect_failure,hold-tt,$(skewed_timing) CHECK_CORNER=TT CHECK_VERDICT=hold-tt \
		$(call place_and_route,scripts/hold_slack.tcl))
	$(call expect_failure,hold-fix,$(skewed_timing) $(hold_fix))
	$(call expect_failure,clock-tree,$(skewed_timing) $(call place_and_route,scripts/clock_tree.tcl))
	$(call expect_failure,vt-share,python3 scripts/vt_share.py --netlist $(SKEWED)/skewed_block.v)
	$(call expect_failure,floorplan-figures,$(floorplan_figures) --def $(SKEWED)/skewed_block.def \
		--netlist $(SKEWED)/skewed_block.v)

# reset decisions, on the RTL without synthesis
# Every link reset brings both flushes, so a flop that a flush clears counts as cleared by link_reset.
reset_decisions = python3 scripts/reset_decisions.py --out $(CHECKS_DIR)/$(1) --threads $(CHECK_THREADS)
LINK_RESET_FLUSHES := link_reset=lclk_flush,nclk_flush
RESET_DECISION_CASE := $(CHECK_CASES)/reset_decisions/reset_decision.sv

.PHONY: reset-decisions reset-decisions-bad
reset-decisions:
	$(call run_check,reset-decisions,$(call reset_decisions,reset_decisions) --top $(DESIGN_TOP) \
		$(addprefix --macro-model ,$(MACRO_MODELS)) --flushed-by $(LINK_RESET_FLUSHES) $(DESIGN_FILES))

# The case's flag is set under its reset synchronizer's output and must be the only register
# reported; its ready, which the reset clears, must pass.
reset-decisions-bad:
	$(call expect_failure,reset-decisions,$(call reset_decisions,reset_decisions_bad) --top reset_decision \
		$(RESET_DECISION_CASE))
	@grep -q '^FAIL reset-decisions: full (1 bit) takes reset at enable' $(CHECKS_DIR)/reset-decisions-bad.log \
		|| { echo "FAIL reset-decisions: the bad case's flag was not reported"; exit 1; }
	@if grep '^FAIL reset-decisions: ' $(CHECKS_DIR)/reset-decisions-bad.log | grep -vq ': \(full\|1 register\) '; then \
		echo "FAIL reset-decisions: the bad case reported a register that its reset clears"; exit 1; \
	fi
