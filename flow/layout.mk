# Layout stages of rob, included by the top Makefile after the synthesis rules

# tools
# tools/tools.mk gives the place-and-route command; the default here serves a checkout without it.
PNR_THREADS ?= 8
place_and_route ?= openroad -threads $(PNR_THREADS) -no_splash -no_init -exit $(1)
# The router draws no pictures, so the picture comes from OpenROAD's GUI, off screen, reading the placed DEF.
draw_layout ?= QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -no_init $(1)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT := $(BUILD)/layout
PIN_ORDER := flow/pin_order.txt
LAYOUT_SETTINGS := flow/settings.tcl
LAYOUT_STAGES := floorplan pdn spare_cells scan_swap global_place scan_stitch place
PLACED_DEF := $(LAYOUT)/placed.def
PLACED_TIMING := $(LAYOUT)/reports/placed_slack.txt
PLACED_IMAGE := $(LAYOUT)/placed.png

# tools/tools.mk names the file of the router's own options and steps; without it every hook is empty.
# The repeater ECO's steps have a file of their own, so that the stages before it do not depend on it.
LAYOUT_HOOKS ?=
ECO_HOOKS ?=
FIX_HOOKS ?=

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT) LAYOUT_THREADS=$(PNR_THREADS) \
	SYNTH_NETLIST=$(SYNTH_NETLIST) PIN_ORDER=$(PIN_ORDER) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) ECO_HOOKS=$(ECO_HOOKS) FIX_HOOKS=$(FIX_HOOKS)

# $(call run_layout,NAME,SCRIPT,EXTRA_ENV) runs one script with its log in the layout folder and
# prints its wall time; on a failure the end of the log is shown.
define run_layout
	@mkdir -p $(LAYOUT)/reports
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	if $(layout_env) $(3) $(call place_and_route,$(2)) > $(LAYOUT)/$(1).log 2>&1; then \
		echo "layout: $(1) took $$(( $$(date +%s) - start )) s at $(PNR_THREADS) threads" | tee -a $(LAYOUT)/$(1).log; \
	else \
		tail -n 30 $(LAYOUT)/$(1).log; exit 1; \
	fi
endef

# stage inputs, beside each stage's own script and the settings
floorplan_inputs := $(SYNTH_NETLIST) $(PIN_ORDER)
pdn_inputs := $(LAYOUT)/floorplan.odb
spare_cells_inputs := $(LAYOUT)/pdn.odb
scan_swap_inputs := $(LAYOUT)/spare_cells.odb
global_place_inputs := $(LAYOUT)/scan_swap.odb $(CONSTRAINTS)
scan_stitch_inputs := $(LAYOUT)/global_place.odb $(CONSTRAINTS)
place_inputs := $(LAYOUT)/scan_stitch.odb $(CONSTRAINTS)

# Each stage reads the database of the one before and writes its own. Its stamp holds the sha256 of
# its inputs, so a stage runs again only when the content of one of them has changed.
define layout_stage
$(LAYOUT)/$(1).sha256: $$($(1)_inputs) FORCE
	$$(call content_stamp,$$@,$$($(1)_inputs) flow/$(1).tcl $(LAYOUT_SETTINGS),$$(PNR_VERSION) $$(PNR_THREADS))

$(LAYOUT)/$(1).odb: $(LAYOUT)/$(1).sha256
	$$(call run_layout,$(1),flow/$(1).tcl)
endef

$(foreach stage,$(filter-out place,$(LAYOUT_STAGES)),$(eval $(call layout_stage,$(stage))))

$(LAYOUT)/place.sha256: $(place_inputs) FORCE
	$(call content_stamp,$@,$(place_inputs) flow/place.tcl $(LAYOUT_SETTINGS),$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT)/place.odb $(PLACED_DEF) &: $(LAYOUT)/place.sha256
	$(call run_layout,place,flow/place.tcl)

# placed timing, both modes at the slow corner
$(LAYOUT)/place_timing.sha256: $(LAYOUT)/place.odb $(CONSTRAINTS) FORCE
	$(call content_stamp,$@,$(LAYOUT)/place.odb $(CONSTRAINTS) flow/place_timing.tcl $(LAYOUT_SETTINGS),$(PNR_VERSION))

$(PLACED_TIMING): $(LAYOUT)/place_timing.sha256
	$(call run_layout,place_timing_func,flow/place_timing.tcl,MODE=func MODE_SDC=$(FUNC_SDC))
	$(call run_layout,place_timing_shift,flow/place_timing.tcl,MODE=shift MODE_SDC=$(SHIFT_SDC))
	@cat $(LAYOUT)/reports/placed_slack_func.txt $(LAYOUT)/reports/placed_slack_shift.txt > $@
	@cat $@

.PHONY: floorplan power-grid place layout-image pin-order floorplan-check-bad
floorplan: $(LAYOUT)/floorplan.odb
power-grid: $(LAYOUT)/pdn.odb
place: $(PLACED_DEF) $(PLACED_TIMING)

layout-image: $(PLACED_IMAGE)
$(PLACED_IMAGE): $(PLACED_DEF) flow/layout_image.tcl
	@echo "layout: picture"
	@$(layout_env) IMAGE=$(abspath $@) IMAGE_WIDTH=640 $(call draw_layout,flow/layout_image.tcl) \
		> $(LAYOUT)/layout_image.log 2>&1
	@test -s $@ || { tail -n 20 $(LAYOUT)/layout_image.log; exit 1; }

# The pin-order file is committed; this target writes it anew from its generator.
pin-order:
	tclsh flow/make_pin_order.tcl $(PIN_ORDER)

# floorplan check
# The committed pin order must be what its generator writes, and the bad case must fail with the
# faults it was made with, before the placed design is checked.
FLOORPLAN_CHECK_BAD := tests/cases/floorplan_bad
check_floorplan = python3 scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --settings $(LAYOUT_SETTINGS)
FLOORPLAN_CHECK = $(MAKE) -s pin-order-current floorplan-check-bad && \
	$(check_floorplan) --def $(PLACED_DEF) --pin-order $(PIN_ORDER) --chains

.PHONY: pin-order-current
pin-order-current:
	@mkdir -p $(LAYOUT)
	@tclsh flow/make_pin_order.tcl $(LAYOUT)/pin_order.txt
	@cmp -s $(LAYOUT)/pin_order.txt $(PIN_ORDER) \
		|| { echo "$(PIN_ORDER) differs from what flow/make_pin_order.tcl writes"; exit 1; }
	@echo "pin order: $(PIN_ORDER) is what its generator writes"

floorplan-check-bad:
	@mkdir -p $(LAYOUT)
	@if $(check_floorplan) --def $(FLOORPLAN_CHECK_BAD)/placed.def --pin-order $(FLOORPLAN_CHECK_BAD)/pin_order.txt \
		> $(LAYOUT)/floorplan_bad.log 2>&1; then \
		cat $(LAYOUT)/floorplan_bad.log; echo "floorplan check: the bad case passed"; exit 1; \
	fi
	@for fault in $$(cat $(FLOORPLAN_CHECK_BAD)/faults.txt); do \
		grep -q "FAIL $$fault" $(LAYOUT)/floorplan_bad.log \
			|| { cat $(LAYOUT)/floorplan_bad.log; echo "floorplan check: the bad case did not fail on $$fault"; exit 1; }; \
	done
	@echo "floorplan check: the bad case fails as it should:"
	@grep FAIL $(LAYOUT)/floorplan_bad.log

# clock tree and routing
# These stages time both modes at the slow, typical and fast corners. Each reads the database of the
# one before and writes its own, under a stamp of the same kind as the placement stages.
routed_common := $(CONSTRAINTS) flow/reports.tcl $(LAYOUT_HOOKS)
FINAL_DEF := $(LAYOUT)/final.def
FINAL_GDS := $(LAYOUT)/final.gds
ROUTED_STAGES := cts route_global route_detail route_eco route_close route_final route_margin route_repeaters \
	route_grid route_skew route_fix
cts_inputs := $(LAYOUT)/place.odb $(routed_common)
route_global_inputs := $(LAYOUT)/cts.odb $(routed_common)
route_detail_inputs := $(LAYOUT)/route_global.odb $(routed_common)
route_eco_inputs := $(LAYOUT)/route_detail.odb $(routed_common)
route_close_inputs := $(LAYOUT)/route_eco.odb $(routed_common) flow/route_attempts.tcl $(ECO_HOOKS)
route_final_inputs := $(LAYOUT)/route_close.odb $(routed_common) flow/route_attempts.tcl $(ECO_HOOKS)
route_margin_inputs := $(LAYOUT)/route_final.odb $(routed_common) flow/route_attempts.tcl $(ECO_HOOKS)
route_repeaters_inputs := $(LAYOUT)/route_margin.odb $(routed_common) $(ECO_HOOKS)
route_grid_inputs := $(LAYOUT)/route_repeaters.odb $(routed_common) flow/route_attempts.tcl flow/port_budgets.tcl $(ECO_HOOKS)
route_skew_inputs := $(LAYOUT)/route_grid.odb $(routed_common) flow/route_attempts.tcl flow/port_budgets.tcl $(ECO_HOOKS)
route_fix_inputs := $(LAYOUT)/route_skew.odb $(routed_common) flow/route_attempts.tcl flow/port_budgets.tcl \
	$(ECO_HOOKS) $(FIX_HOOKS)
$(foreach stage,$(ROUTED_STAGES),$(eval $(call layout_stage,$(stage))))
finish_inputs := $(LAYOUT)/route_fix.odb $(routed_common) flow/port_budgets.tcl

$(LAYOUT)/finish.sha256: $(finish_inputs) FORCE
	$(call content_stamp,$@,$(finish_inputs) flow/finish.tcl $(LAYOUT_SETTINGS),$(PNR_VERSION) $(PNR_THREADS))

$(LAYOUT)/final.odb $(FINAL_DEF) &: $(LAYOUT)/finish.sha256
	$(call run_layout,finish,flow/finish.tcl)

# GDS
# KLayout streams the final DEF with the kit's technology file and merges the cells' layouts. The
# fakeram macros ship no layout and stay as their LEF abstracts.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake(ram|regfile).*

$(LAYOUT)/gds.sha256: $(FINAL_DEF) flow/gds_merge.py FORCE
	$(call content_stamp,$@,$(FINAL_DEF) flow/gds_merge.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS),$(GDS_ALLOW_EMPTY))

$(FINAL_GDS): $(LAYOUT)/gds.sha256
	@echo "layout: GDS"
	@start=$$(date +%s); \
	if $(GDS_PYTHON) flow/gds_merge.py --tech $(GDS_TECH) $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --def $(FINAL_DEF) --out $@ > $(LAYOUT)/gds.log 2>&1; then \
		echo "layout: GDS took $$(( $$(date +%s) - start )) s" | tee -a $(LAYOUT)/gds.log; \
	else \
		tail -n 20 $(LAYOUT)/gds.log; exit 1; \
	fi

.PHONY: cts route-global route finish gds
cts: $(LAYOUT)/cts.odb
route-global: $(LAYOUT)/route_global.odb
route: $(LAYOUT)/route_fix.odb
finish: $(FINAL_DEF)
gds: $(FINAL_GDS)

# picture of the routed layout
ROUTED_IMAGE := $(LAYOUT)/routed.png
.PHONY: routed-image
routed-image: $(ROUTED_IMAGE)
$(ROUTED_IMAGE): $(FINAL_DEF) flow/route_image.tcl
	@echo "layout: routed picture"
	@$(layout_env) IMAGE=$(abspath $@) IMAGE_WIDTH=800 $(call draw_layout,flow/route_image.tcl) \
		> $(LAYOUT)/route_image.log 2>&1
	@test -s $@ || { tail -n 20 $(LAYOUT)/route_image.log; exit 1; }

# pictures of the clock trees and of the routing in the slot table
# They are drawn from the final DEF, or before routing from the tree's database, which is written
# out as a DEF first, because the GUI reads no database of the router. IMAGE_DIR takes the pictures.
IMAGE_DIR ?= $(LAYOUT)/images
IMAGE_SOURCE ?= $(firstword $(wildcard $(FINAL_DEF) $(LAYOUT)/cts.odb))
IMAGE_DEF = $(if $(filter %.odb,$(IMAGE_SOURCE)),$(IMAGE_DIR)/$(notdir $(basename $(IMAGE_SOURCE))).def,$(IMAGE_SOURCE))
image_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(IMAGE_DIR) LAYOUT_THREADS=$(PNR_THREADS) IMAGE_DEF=$(IMAGE_DEF) \
	IMAGE_DIR=$(abspath $(IMAGE_DIR)) IMAGE_WIDTH=800

# $(call draw_image,NAME,SCRIPT,EXTRA_ENV) draws with its log in the picture folder. A script error
# in the GUI ends the session with a FAIL line, not with an error code.
draw_image = timeout 20m env $(image_env) $(3) $(call draw_layout,$(2)) > $(IMAGE_DIR)/$(1).log 2>&1; \
	grep -E '^(FAIL|clock picture|zoom picture)' $(IMAGE_DIR)/$(1).log; \
	! grep -q '^FAIL ' $(IMAGE_DIR)/$(1).log

.PHONY: image-def clock-images routed-zoom
image-def:
	@test -f "$(IMAGE_SOURCE)" || { echo "FAIL pictures: no final DEF or tree database in $(LAYOUT)"; exit 1; }
	@mkdir -p $(IMAGE_DIR)
	@if [ "$(IMAGE_DEF)" != "$(IMAGE_SOURCE)" ] && [ "$(IMAGE_DEF)" -ot "$(IMAGE_SOURCE)" ]; then \
		env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(IMAGE_SOURCE) CHECK_VIEWS=$(basename $(IMAGE_DEF)) \
			$(call place_and_route,scripts/write_views.tcl) > $(IMAGE_DIR)/image_def.log 2>&1 \
			|| { tail -n 5 $(IMAGE_DIR)/image_def.log; echo "FAIL pictures: no DEF written from $(IMAGE_SOURCE)"; exit 1; }; \
	fi

clock-images: image-def
	@echo "pictures: clock trees of $(IMAGE_SOURCE)"
	@rm -f $(foreach clock,lclk nclk rclk,$(IMAGE_DIR)/clock_$(clock).png)
	@$(call draw_image,clock_images,flow/clock_image.tcl,IMAGE_CLOCKS="lclk nclk rclk")
	@for clock in lclk nclk rclk; do test -s $(IMAGE_DIR)/clock_$$clock.png \
		|| { echo "FAIL pictures: no picture of $$clock"; exit 1; }; done

routed-zoom: image-def
	@echo "pictures: routed zoom of $(IMAGE_SOURCE)"
	@rm -f $(IMAGE_DIR)/routed_zoom.png
	@$(call draw_image,routed_zoom,flow/zoom_image.tcl,IMAGE=$(abspath $(IMAGE_DIR))/routed_zoom.png)
	@test -s $(IMAGE_DIR)/routed_zoom.png || { echo "FAIL pictures: no routed zoom"; exit 1; }
