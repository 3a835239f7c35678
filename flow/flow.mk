FLOW_DIR ?= build/xpic
DESIGN_JSON ?= design.json
SDC_FUNC ?= constraints/xpic_func.sdc
RTL_LIST ?= $(FLOW_DIR)/synth/rtl.f

ifndef PNR_RUN
include tools/tools.mk
endif

SDC_USED = $(wildcard $(SDC_FUNC))
STAMP_DIR = $(FLOW_DIR)/stamps
LOG_DIR = $(FLOW_DIR)/logs
NETLIST = $(FLOW_DIR)/synth/xpic.v
MACRO_VIEWS = $(FLOW_DIR)/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_ENV = FLOW_DIR=$(FLOW_DIR) SDC_FILES="$(SDC_USED)" HOOK_DIR=$(PNR_HOOK_DIR)
FINAL_DIR = $(FLOW_DIR)/final
CORNERS = slow fast
VIEW_CORNERS = slow typ fast
MODES = func shift
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: synth floorplan place placed_def picture layout_picture floorplan_check cts route final FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/03_pdn.odb
place: $(FLOW_DIR)/07_detail_place.odb
placed_def: $(FLOW_DIR)/placed.def
picture: $(FLOW_DIR)/placed.png
layout_picture: $(FLOW_DIR)/layout.png
cts: $(FLOW_DIR)/08_cts.odb
route: $(FLOW_DIR)/10_detail_route.odb
final: $(FINAL_DIR)/xpic.gds $(foreach mode,$(MODES),$(FINAL_DIR)/xpic_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/xpic_$(corner).lib)

# A stamp holds the checksums of a step's inputs and is rewritten only when they change,
# so a step runs again on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# source list from the design description, unless a list is given
$(FLOW_DIR)/synth/rtl.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

# run-time copies of the SRAM views
$(STAMP_DIR)/macros.sum: FORCE
	$(call content_stamp,flow/macro_views.tcl,$(PDK_ROOT))

$(MACRO_VIEWS): $(STAMP_DIR)/macros.sum
	tclsh flow/macro_views.tcl $(FLOW_DIR)/macros

# synthesis
$(STAMP_DIR)/synth.sum: $(RTL_LIST) $(MACRO_VIEWS) FORCE
	$(call content_stamp,$(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null) $(SDC_USED) $(wildcard constraints/*.tcl) tools/synth.tcl tools/tools.mk $(MACRO_VIEWS),$(SYNTH_VERSION))

$(NETLIST): $(STAMP_DIR)/synth.sum
	@mkdir -p $(LOG_DIR)
	$(SYNTH_RUN) files $(RTL_LIST) out $(FLOW_DIR)/synth macros $(FLOW_DIR)/macros sdc "$(SDC_USED)" > $(LOG_DIR)/synth.log 2>&1
	$(SYNTH_RUN) files $(RTL_LIST) out $(FLOW_DIR)/synth macros $(FLOW_DIR)/macros sdc "$(SDC_USED)" by_module 1 > $(LOG_DIR)/synth_by_module.log 2>&1

# layout stages, each from the database of the one before, with further inputs as a fourth argument
define layout_stage
$(STAMP_DIR)/$(1).sum: $(2) FORCE
	$$(call content_stamp,$(2) $(4) flow/settings.tcl flow/$(1).tcl $$(SDC_USED) $$(wildcard constraints/*.tcl),$$(PNR_VERSION))

$(3) &: $(STAMP_DIR)/$(1).sum
	@mkdir -p $(LOG_DIR)
	$$(FLOW_ENV) $$(PNR_RUN) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -20 $(LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call layout_stage,floorplan,$(NETLIST) $(MACRO_VIEWS),$(FLOW_DIR)/01_floorplan.odb $(FLOW_DIR)/floorplan.def))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/01_floorplan.odb,$(FLOW_DIR)/02_scan_swap.odb))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/02_scan_swap.odb,$(FLOW_DIR)/03_pdn.odb))
$(eval $(call layout_stage,global_place,$(FLOW_DIR)/03_pdn.odb,$(FLOW_DIR)/04_global_place.odb))
$(eval $(call layout_stage,scan_stitch,$(FLOW_DIR)/04_global_place.odb,$(FLOW_DIR)/05_scan_stitch.odb))
$(eval $(call layout_stage,spares,$(FLOW_DIR)/05_scan_stitch.odb,$(FLOW_DIR)/05_spares.odb))
$(eval $(call layout_stage,clock_plan,$(FLOW_DIR)/05_spares.odb,$(FLOW_DIR)/06_clock_plan.odb))
$(eval $(call layout_stage,detail_place,$(FLOW_DIR)/06_clock_plan.odb,$(FLOW_DIR)/07_detail_place.odb $(FLOW_DIR)/placed.def))

ROUTE_INPUTS = flow/clock_trees.tcl flow/reports.tcl $(wildcard $(PNR_HOOK_DIR)/*.tcl)
$(eval $(call layout_stage,cts,$(FLOW_DIR)/07_detail_place.odb,$(FLOW_DIR)/08_cts.odb,$(ROUTE_INPUTS)))
$(eval $(call layout_stage,global_route,$(FLOW_DIR)/08_cts.odb,$(FLOW_DIR)/09_global_route.odb,$(ROUTE_INPUTS)))
$(eval $(call layout_stage,detail_route,$(FLOW_DIR)/09_global_route.odb,$(FLOW_DIR)/10_detail_route.odb $(foreach corner,$(CORNERS),$(FLOW_DIR)/spef/xpic.$(corner).spef),$(ROUTE_INPUTS)))
$(eval $(call layout_stage,eco,$(FLOW_DIR)/10_detail_route.odb,$(FLOW_DIR)/11_eco.odb,$(ROUTE_INPUTS)))
$(eval $(call layout_stage,final,$(FLOW_DIR)/11_eco.odb,$(FINAL_DIR)/xpic.def $(FINAL_DIR)/xpic.v $(FINAL_DIR)/xpic.lef $(FLOW_DIR)/stream.json $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/xpic.$(corner).spef),flow/view_corners.tcl))

# hand-off views, each written in a session of its own: name, script, inputs, outputs, settings
define view_stage
$(STAMP_DIR)/$(1).sum: $(3) FORCE
	$$(call content_stamp,$(3) flow/settings.tcl flow/$(2).tcl $$(wildcard constraints/*.tcl),$$(PNR_VERSION) $(5))

$(4) &: $(STAMP_DIR)/$(1).sum
	@mkdir -p $(LOG_DIR)
	$$(FLOW_ENV) $(5) $$(PNR_RUN) flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -20 $(LOG_DIR)/$(1).log; exit 1)
endef

# constraints of each mode as read for the routed block, and a copy without input drivers for the models
$(foreach mode,$(MODES),$(eval $(call view_stage,sdc_$(mode),sdc_view,$(FLOW_DIR)/11_eco.odb $(FINAL_DIR)/xpic.slow.spef constraints/xpic_$(mode).sdc,$(FINAL_DIR)/xpic_$(mode).sdc $(FLOW_DIR)/views/xpic_$(mode)_model.sdc,VIEW_MODE=$(mode))))

# a timing model for each corner
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_stage,model_$(corner),timing_model,$(FLOW_DIR)/11_eco.odb $(FLOW_DIR)/views/xpic_func_model.sdc $(FINAL_DIR)/xpic.$(corner).spef flow/view_corners.tcl,$(FINAL_DIR)/xpic_$(corner).lib,VIEW_CORNER=$(corner))))

# GDS with the cell and SRAM layouts
$(STAMP_DIR)/gds.sum: $(FINAL_DIR)/xpic.def $(FLOW_DIR)/stream.json FORCE
	$(call content_stamp,$(FINAL_DIR)/xpic.def $(FLOW_DIR)/stream.json flow/gds.py $(MACRO_VIEWS),$(PYTHON))

$(FINAL_DIR)/xpic.gds: $(STAMP_DIR)/gds.sum
	$(PYTHON) flow/gds.py $(FLOW_DIR)/stream.json > $(LOG_DIR)/gds.log 2>&1 || (tail -20 $(LOG_DIR)/gds.log; exit 1)

# picture of the placed layout
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# floorplan and scan targets, then the spare modules and decap cells of the routed block
floorplan_check: $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/placed.def $(FLOW_DIR)/11_eco.odb
	@status=0; \
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit checks/floorplan_check.tcl || status=1; \
	$(SPARES_CHECK) || status=1; \
	exit $$status

# the README's picture: the routed layout with the registers coloured by clock region
$(FLOW_DIR)/layout.png: $(FINAL_DIR)/xpic.def flow/picture.tcl
	FLOW_DIR=$(FLOW_DIR) PICTURE_DEF=$(FINAL_DIR)/xpic.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(LOG_DIR)/layout_picture.log 2>&1
