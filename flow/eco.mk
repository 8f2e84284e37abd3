# Release 1.1: the ECO of SLOTS_PEAK on the routed layout of release 1.0, included by flow/layout.mk

# release 1.0
# Release 1.0 is rebuilt in a build folder of its own from its own RTL: the files that release 1.1
# changed are kept as they were in release/1.0/, and release/1.0/SHA256SUMS holds the content of
# every source of that layout, so a later change to one of them stops the rebuild.
BASE_BUILD := $(patsubst %/,%,$(dir $(BUILD)))/rob-1.0
BASE_LAYOUT := $(BASE_BUILD)/layout
BASE_RTL := $(foreach file,$(RTL),$(if $(wildcard release/1.0/$(file)),release/1.0/$(file),$(file)))
base_make = $(MAKE) --no-print-directory LAYOUT_FROM=flow BUILD=$(BASE_BUILD) RTL='$(BASE_RTL)'

.PHONY: base base-sources base-%
base-sources:
	@sha256sum --quiet --strict -c release/1.0/SHA256SUMS \
		|| { echo "release 1.0: a source differs from the release; keep its old content in release/1.0/"; exit 1; }
	@echo "release 1.0: every source is that of the release"

base: base-sources
	@$(base_make) gds

base-%: base-sources
	@$(base_make) $*

$(BASE_LAYOUT)/final.odb $(BASE_LAYOUT)/final.def $(BASE_LAYOUT)/reports/scan_chains.rpt: base-finish ;

# patch
# The patch lists the cells of SLOTS_PEAK, the register and its read, with their connections to the
# released layout. It is generated from the synthesized netlist of the new RTL and is not committed.
ECO_PATCH := $(LAYOUT)/eco_patch_cells.tcl
eco_patch_sources := $(SYNTH_NETLIST) $(BASE_LAYOUT)/final.def flow/eco_slots_peak.py

$(LAYOUT)/eco_patch_cells.sha256: $(eco_patch_sources) FORCE
	$(call content_stamp,$@,$(eco_patch_sources),)

$(ECO_PATCH): $(LAYOUT)/eco_patch_cells.sha256
	@mkdir -p $(LAYOUT)
	python3 flow/eco_slots_peak.py --netlist $(SYNTH_NETLIST) --base-def $(BASE_LAYOUT)/final.def --out $@

# stages
# The patch is placed and stitched with every released cell fixed, the nets it touched are routed
# again from the wires that the others keep, and the repair stage of the routed layout follows.
eco_env = BASE_LAYOUT=$(BASE_LAYOUT) ECO_PATCH=$(ECO_PATCH)
eco_patch_inputs := $(BASE_LAYOUT)/final.odb $(BASE_LAYOUT)/reports/scan_chains.rpt $(ECO_PATCH) $(routed_common)
eco_route_inputs := $(LAYOUT)/eco_patch.odb $(routed_common)
eco_repair_inputs := $(LAYOUT)/eco_route.odb $(ECO_PATCH) $(routed_common)

$(LAYOUT)/eco_patch.sha256: $(eco_patch_inputs) FORCE
	$(call content_stamp,$@,$(eco_patch_inputs) flow/eco_patch.tcl $(LAYOUT_SETTINGS),$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT)/eco_patch.odb: $(LAYOUT)/eco_patch.sha256
	$(call run_layout,eco_patch,flow/eco_patch.tcl,$(eco_env))

$(LAYOUT)/eco_route.sha256: $(eco_route_inputs) FORCE
	$(call content_stamp,$@,$(eco_route_inputs) flow/eco_route.tcl $(LAYOUT_SETTINGS),$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT)/eco_route.odb: $(LAYOUT)/eco_route.sha256
	$(call run_layout,eco_route,flow/eco_route.tcl)

$(LAYOUT)/route_eco.sha256: $(eco_repair_inputs) FORCE
	$(call content_stamp,$@,$(eco_repair_inputs) flow/eco_repair.tcl $(LAYOUT_SETTINGS),$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT)/route_eco.odb: $(LAYOUT)/route_eco.sha256
	$(call run_layout,eco_repair,flow/eco_repair.tcl,$(eco_env))

.PHONY: eco-patch eco-route
eco-patch: $(LAYOUT)/eco_patch.odb
eco-route: $(LAYOUT)/eco_route.odb

# what the ECO changed against release 1.0
ECO_REPORT := $(LAYOUT)/reports/eco_report.txt
.PHONY: eco-report
eco-report: $(ECO_REPORT)
$(ECO_REPORT): $(FINAL_DEF) $(BASE_LAYOUT)/final.def flow/eco_report.py
	python3 flow/eco_report.py --before $(BASE_LAYOUT)/final.def --after $(FINAL_DEF) \
		--slack-before $(BASE_LAYOUT)/reports/final_slack_items.txt \
		--slack-after $(LAYOUT)/reports/final_slack_items.txt --out $@

# picture of the changed area, the north-west corner where the counters and the snapshot sit
ECO_IMAGE := $(LAYOUT)/eco_area.png
ECO_IMAGE_AREA := -1 92 62 143
.PHONY: eco-image
eco-image: $(ECO_IMAGE)
$(ECO_IMAGE): $(ECO_REPORT) flow/eco_image.tcl
	@grep '^added' $(ECO_REPORT) | awk '{print $$2}' > $(LAYOUT)/eco_added.txt
	@$(layout_env) IMAGE=$(abspath $@) IMAGE_WIDTH=900 IMAGE_AREA='$(ECO_IMAGE_AREA)' \
		IMAGE_INSTANCES=$(LAYOUT)/eco_added.txt $(call draw_layout,flow/eco_image.tcl) > $(LAYOUT)/eco_image.log 2>&1
	@test -s $@ || { tail -n 20 $(LAYOUT)/eco_image.log; exit 1; }
