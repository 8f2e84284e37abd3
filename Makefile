# Tongatapu-ROB, level rob

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/tools.mk

BUILD := build/rob
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/rob.toml
SIGNOFF_JOBS := 4

# sources
# The file list comes from design.json. The macro models serve simulation only; synthesis takes the
# macros from their Liberty.
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(filter-out rtl/macros/%,$(DESIGN_FILES))
FUNC_SDC := constraints/rob_func.sdc
SHIFT_SDC := constraints/rob_shift.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*))
SYNTH_NETLIST := $(BUILD)/synth/synth.v

# content stamps
# $(call content_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the sha256 of the files and the
# settings differs from the one it holds. A stage whose target depends on the stamp is then rebuilt
# when the content of its inputs changes, whatever their dates.
# The new stamp is written under a name of the shell's own, so that two make runs that look at one
# stage at once never trip over each other's file.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); printf '%s\n' '$(3)'; } | sha256sum > $(1).new.$$$$; \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

.PHONY: FORCE
FORCE:

# synthesis
.PHONY: synth
synth: $(SYNTH_NETLIST)

# Packed register arrays whose rows have clocks of their own. Synthesis names their bits by place in
# the whole vector; scripts/register_rows.py names them by row and bit, as the unpacked declarations of
# release 1.2's RTL at 59a1957 did, so that the netlist of Routing run 20 and its layout stand. The
# equivalence proofs name them back by place (--flat) in their copies of each netlist, since the
# stages that guide them come from synthesis with those names.
SYNTH_ROW_ARRAYS := u_core.u_slot_table.tag_q=188x16 u_core.u_slot_table.hash_q=188x24 \
	u_core.u_slot_table.pred_q=188x8 u_core.u_release.queue_q=188x8

$(BUILD)/synth/inputs.sha256: FORCE
	$(call content_stamp,$@,$(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) scripts/register_rows.py,$(SYNTH_VERSION) $(SYNTH_FLAVOURS) $(SYNTH_ROW_ARRAYS))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	@echo "synthesis of rob_top ($(SYNTH_FLAVOURS), $(SYNTH_THREADS) threads)"
	@$(call synthesize,$(BUILD)/synth,$(FUNC_SDC),$(RTL)) > $(BUILD)/synth/synth.log 2>&1 \
		|| { grep -E '^(ERROR|Warning: \[SDC)' $(BUILD)/synth/synth.log; exit 1; }
	@python3 scripts/register_rows.py $@ $@.rows $(SYNTH_ROW_ARRAYS) | tee -a $(BUILD)/synth/synth.log
	@mv $@.rows $@
	@grep -E 'FLOW-040' $(BUILD)/synth/synth.log || true
	@cat $(BUILD)/synth/cell_count.rpt

# The renaming of packed rows fails on each bad case: a bit past the rows, missing bits, names by row
# already, no bit at all and an unreadable array, and so does the renaming back by place; the good
# case names a.q[3] as a.q[1][1], and named back it is the case's netlist byte for byte.
REGISTER_ROWS_CASE := tests/cases/register_rows/netlist.v
.PHONY: register-rows-bad
register-rows-bad:
	@mkdir -p $(BUILD)/register_rows
	@python3 scripts/register_rows.py $(REGISTER_ROWS_CASE) $(BUILD)/register_rows/good.v a.q=2x2
	@grep -q 'a.q\[1\]\[1\]\$$_DFF_P_' $(BUILD)/register_rows/good.v
	@for spec in a.q=2x1 a.q=3x2 b.q=2x2 a.q; do \
		if python3 scripts/register_rows.py $(REGISTER_ROWS_CASE) $(BUILD)/register_rows/bad.v $$spec; then \
			echo "register rows: the bad case $$spec passed"; exit 1; \
		fi; \
	done
	@if python3 scripts/register_rows.py $(BUILD)/register_rows/good.v $(BUILD)/register_rows/bad.v a.q=2x2; then \
		echo "register rows: a netlist named by row passed"; exit 1; \
	fi
	@python3 scripts/register_rows.py --flat $(BUILD)/register_rows/good.v $(BUILD)/register_rows/flat.v a.q=2x2
	@cmp $(BUILD)/register_rows/flat.v $(REGISTER_ROWS_CASE)
	@for spec in a.q=2x1 b.q=2x2; do \
		if python3 scripts/register_rows.py --flat $(BUILD)/register_rows/good.v $(BUILD)/register_rows/bad.v $$spec; then \
			echo "register rows: the bad case --flat $$spec passed"; exit 1; \
		fi; \
	done
	@if python3 scripts/register_rows.py --flat $(REGISTER_ROWS_CASE) $(BUILD)/register_rows/bad.v a.q=2x2; then \
		echo "register rows: --flat on a netlist named by place passed"; exit 1; \
	fi
	@test ! -e $(BUILD)/register_rows/bad.v
	@echo "register rows: every bad case failed and wrote nothing"

# layout
# flow/layout.mk defines the layout stages (place and later) on top of the synthesized netlist.
include flow/layout.mk

PLACED_DEF ?= $(BUILD)/layout/placed.def
PLACED_TIMING ?= $(BUILD)/layout/reports/placed_slack.txt

# checks of the targets that sign-off leaves out
include scripts/checks.mk
include scripts/views.mk
include scripts/power.mk

# equivalence of the synthesized and placed netlists with the RTL
include tools/equiv.mk

.PHONY: print-%
print-%:
	@echo '$($*)'

# checks
.PHONY: check bench mutants model early early-synth floorplan-check ci

# The project's test command: the lock, the design description, every bench run, coverage and the mutants.
check:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-check

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff-mutants

model:
	$(MAKE) -C model

early: place
	@test -f $(PLACED_DEF) || { echo "no placed DEF at $(PLACED_DEF)"; exit 1; }
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) --out build/signoff-early

early-synth: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(SYNTH_NETLIST) --out build/signoff-early-synth

# Sign-off of the routed layout in both modes, which writes its figures to runs/signoff.csv. It
# takes about 40 GB and an hour at 4 jobs, so nothing else may run beside it.
.PHONY: signoff
signoff: $(FINAL_GDS) $(FINAL_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff

# The check itself belongs to the layout flow, which names it in FLOORPLAN_CHECK.
floorplan-check: place
	@test -n "$(FLOORPLAN_CHECK)" || { echo "flow/layout.mk defines no FLOORPLAN_CHECK"; exit 1; }
	$(FLOORPLAN_CHECK)

ci:
	.ci/run
