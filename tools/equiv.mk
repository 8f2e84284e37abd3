# Equivalence of the synthesized, placed and final netlists with the RTL

EQUIV_DIR := $(BUILD)/equiv
EQUIV_JOB := tools/equiv_job.yaml
EQUIV_BUDGET := 300
EQUIV_SYNTH_STAGES := synth/stages

# libraries, as tools/synth.tcl reads them
comma := ,
EQUIV_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS := $(foreach flavour,$(subst $(comma), ,$(SYNTH_FLAVOURS)), \
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib.gz)) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
	$(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_LIBERTY := $(subst ' ','$(comma) ',$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# $(call write_reference,NAME,OPTIONS) writes the RTL as the reference $(EQUIV_DIR)/NAME.v, with its
# black-box list and findings beside it.
define write_reference
	mkdir -p $(EQUIV_DIR); \
	$(SYNTH) ref --top rob_top $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) $(2) \
		--findings $(EQUIV_DIR)/$(1)_findings.txt -o $(EQUIV_DIR)/$(1).v $(RTL) > $(EQUIV_DIR)/$(1).log 2>&1 \
		|| { tail -n 20 $(EQUIV_DIR)/$(1).log; echo "equiv: no reference $(1).v"; exit 1; }
endef

# $(call prove_netlist,NAME,GOLDEN,CANDIDATE,CONSTANTS,BUDGET) fills in the job NAME.yaml and runs
# it in a subshell that exits with the checker's own code, where only 0 is a pass. The checker
# refuses a path through a symbolic link (build may be one) and inputs in its working folder, so it
# runs in the real $(BUILD) and every path in the job is relative to that. The timeout catches a
# run that overruns its own budget.
define prove_netlist
	( cd "$$(realpath $(BUILD))"; \
	sed -e "s|@GOLDEN@|$(2)|g" -e "s|@CANDIDATE@|$(3)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
		-e "s|@HINTS@|$(EQUIV_SYNTH_STAGES)|" -e "s|@CONSTANTS@|$(4)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@BUDGET@|$(5)|" -e "s|@REPORT@|equiv/$(1).json|" -e "s|@LOG@|equiv/$(1).log|" \
		$(abspath $(EQUIV_JOB)) > equiv/$(1).yaml; \
	start=$$(date +%s); status=0; \
	timeout $$(( $(5) + 60 )) $(call prove_equal,equiv/$(1).yaml) > equiv/$(1).out 2>&1 || status=$$?; \
	verdict=$$(sed -n 's/.*Verdict: //p' equiv/$(1).out | tail -n 1); \
	if [ $$status -eq 124 ]; then verdict="timed out after $$(( $(5) + 60 )) s"; fi; \
	echo "equiv $(1): $${verdict:-no verdict, exit $$status}"; \
	echo "equiv $(1): exit $$status after $$(( $$(date +%s) - start )) s at $(EQUIV_THREADS) threads"; \
	exit $$status )
endef

.PHONY: equiv equiv-layout equiv-routed equiv-bad

# $(call flat_rows,NETLIST,OUT) names the bits of the packed arrays by place (tag_q[1000]), as
# gatesyn's stages, which guide every proof here, name them; the netlist names them by row and
# bit (scripts/register_rows.py). The renaming is a one-to-one change of names alone: the synthesized
# netlist named back is gatesyn's own output byte for byte. With the rows' names, the changed
# gate of equiv-bad ended INCONCLUSIVE (no relation between the registers) instead of NOT-EQUIVALENT.
flat_rows = python3 scripts/register_rows.py --flat $(1) $(2) $(SYNTH_ROW_ARRAYS) > /dev/null

equiv: $(SYNTH_NETLIST)
	@$(call write_reference,ref)
	@$(call flat_rows,$(SYNTH_NETLIST),$(EQUIV_DIR)/synth.v)
	@$(call prove_netlist,synth,equiv/ref.v,equiv/synth.v,,$(EQUIV_BUDGET))

# layout netlists
# EQUIV_DB names the database: the placed one by default, the final one for equiv-routed. Tap and
# filler cells have no function and no Liberty, so they go from a copy of the netlist, and so do the
# spare cells, whose outputs drive nothing; their count must be the one that the layout placed. The stitched
# scan outputs pass their chains through an AND gate with scan_mode, so with scan_mode held at 0 they
# must be 0, as the RTL ties them.
EQUIV_DB ?= $(LAYOUT)/place.odb
EQUIV_NAME = $(notdir $(basename $(EQUIV_DB)))

equiv-layout: $(EQUIV_DB)
	@$(MAKE) -s --no-print-directory layout-views CHECK_DB=$(EQUIV_DB)
	@$(call write_reference,ref)
	@sed -e '/^ *TAPCELL_/d' -e '/^ *FILLER/d' $(CHECKS_DIR)/$(EQUIV_NAME).v > $(EQUIV_DIR)/$(EQUIV_NAME).with_spares.v
	@test -s $(LAYOUT)/reports/spare_cells.txt || { echo "equiv: no spare-cell count in $(LAYOUT)/reports"; exit 1; }
	@python3 scripts/drop_instances.py --netlist $(EQUIV_DIR)/$(EQUIV_NAME).with_spares.v --pattern '^spare_[0-9]+_' \
		--expect $$(cat $(LAYOUT)/reports/spare_cells.txt) --out $(EQUIV_DIR)/$(EQUIV_NAME).v
	@! grep -q '^ *\(TAPCELL\|FILLER\)' $(EQUIV_DIR)/$(EQUIV_NAME).v || { echo "equiv: physical cells left in $(EQUIV_DIR)/$(EQUIV_NAME).v"; exit 1; }
	@$(call flat_rows,$(EQUIV_DIR)/$(EQUIV_NAME).v,$(EQUIV_DIR)/$(EQUIV_NAME).flat.v)
	@mv $(EQUIV_DIR)/$(EQUIV_NAME).flat.v $(EQUIV_DIR)/$(EQUIV_NAME).v
	@$(call prove_netlist,$(EQUIV_NAME),equiv/ref.v,equiv/$(EQUIV_NAME).v,scan_en: 0$(comma) scan_mode: 0,$(EQUIV_BUDGET))

# the final netlist of the flow, after routing and fill
equiv-routed: $(FINAL_DEF)
	@$(MAKE) -s --no-print-directory equiv-layout EQUIV_DB=$(LAYOUT)/final.odb

# bad inputs
# Each must fail: the synthesized netlist with its first AND2x2 turned into an OR2x2 must be found
# unequal (exit 1), and a missing netlist and a budget of 5 s must end in no pass.
equiv-bad: $(SYNTH_NETLIST)
	@$(call write_reference,ref)
	@$(call flat_rows,$(SYNTH_NETLIST),$(EQUIV_DIR)/synth.v)
	@sed '0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' $(EQUIV_DIR)/synth.v > $(EQUIV_DIR)/bad_gate.v
	@! cmp -s $(EQUIV_DIR)/synth.v $(EQUIV_DIR)/bad_gate.v || { echo "equiv-bad: no AND2x2 to change"; exit 1; }
	@status=0; $(call prove_netlist,bad_gate,equiv/ref.v,equiv/bad_gate.v,,$(EQUIV_BUDGET)) || status=$$?; \
	[ $$status -eq 1 ] || { echo "equiv-bad: the changed gate ended in exit $$status, not 1"; exit 1; }
	@rm -f $(EQUIV_DIR)/missing.v
	@status=0; $(call prove_netlist,bad_missing,equiv/ref.v,equiv/missing.v,,$(EQUIV_BUDGET)) || status=$$?; \
	[ $$status -ne 0 ] || { echo "equiv-bad: a missing netlist passed"; exit 1; }
	@status=0; $(call prove_netlist,bad_budget,equiv/ref.v,equiv/synth.v,,5) || status=$$?; \
	[ $$status -ne 0 ] || { echo "equiv-bad: a 5 s budget passed"; exit 1; }
	@echo "equiv-bad: every bad input failed"
