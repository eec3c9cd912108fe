FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_DIR := $(FLOW_DIR)/../checks

FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/lane_aggregator.v)
FLOW_SDC ?= constraints/lane_aggregator_func.sdc
FLOW_SHIFT_SDC ?= constraints/lane_aggregator_shift.sdc
FLOW_THREADS ?= $(or $(TOOL_THREADS),4)
FLOW_PICTURE_WIDTH ?= 400
LAYOUT_DIR ?= build/layout
# pictures only, because the router accepts save_image and draws nothing
OPENROAD ?= openroad -exit -no_splash
KLAYOUT ?= klayout
export FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC FLOW_THREADS

FLOW_COMMON := $(addprefix $(FLOW_DIR)/,settings.tcl setup.tcl constraints.tcl)
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_STAMPS := $(FLOW_BUILD)/stamps

# one stage, with its log
define flow_stage
	@test -n "$(PNR)" || { echo "PNR is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(FLOW_LOGS)
	$(PNR) $(FLOW_DIR)/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -n 40 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

.PHONY: floorplan scan-swap place cts groute route eco layout layout-picture doc-picture floorplan-check floorplan-check-bad flow-clean

floorplan: $(FLOW_BUILD)/floorplan.odb
scan-swap: $(FLOW_BUILD)/scan.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/groute.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
layout: $(LAYOUT_DIR)/lane_aggregator.gds
layout-picture: $(FLOW_BUILD)/place.png
doc-picture: doc/layout.png

$(eval $(call content_stamp,$(FLOW_STAMPS)/floorplan.sha,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(FLOW_COMMON) \
    $(addprefix $(FLOW_DIR)/,floorplan.tcl macros.tcl taps.tcl pins.tcl pdn.tcl)))
$(FLOW_BUILD)/floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call flow_stage,floorplan)

$(eval $(call content_stamp,$(FLOW_STAMPS)/scan_swap.sha,$(FLOW_BUILD)/floorplan.odb $(FLOW_COMMON) $(FLOW_DIR)/scan_swap.tcl))
$(FLOW_BUILD)/scan.odb: $(FLOW_STAMPS)/scan_swap.sha
	$(call flow_stage,scan_swap)

$(eval $(call content_stamp,$(FLOW_STAMPS)/place.sha,$(FLOW_BUILD)/scan.odb $(FLOW_COMMON) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl))
$(FLOW_BUILD)/place.odb: $(FLOW_STAMPS)/place.sha
	$(call flow_stage,place)

$(eval $(call content_stamp,$(FLOW_STAMPS)/cts.sha,$(FLOW_BUILD)/place.odb $(FLOW_COMMON) $(FLOW_DIR)/cts.tcl))
$(FLOW_BUILD)/cts.odb: $(FLOW_STAMPS)/cts.sha
	$(call flow_stage,cts)

$(eval $(call content_stamp,$(FLOW_STAMPS)/groute.sha,$(FLOW_BUILD)/cts.odb $(FLOW_COMMON) $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/ir.tcl))
$(FLOW_BUILD)/groute.odb: $(FLOW_STAMPS)/groute.sha
	$(call flow_stage,groute)

$(eval $(call content_stamp,$(FLOW_STAMPS)/route.sha,$(FLOW_BUILD)/groute.odb $(FLOW_COMMON) $(FLOW_DIR)/route.tcl))
$(FLOW_BUILD)/route.odb: $(FLOW_STAMPS)/route.sha
	$(call flow_stage,route)

$(FLOW_BUILD)/route.spef: $(FLOW_BUILD)/route.odb

$(eval $(call content_stamp,$(FLOW_STAMPS)/eco.sha,$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.spef $(FLOW_COMMON) $(FLOW_DIR)/eco.tcl))
$(FLOW_BUILD)/eco.odb: $(FLOW_STAMPS)/eco.sha
	$(call flow_stage,eco)

# layout after the ECO, for sign-off, with its netlist and parasitics
$(LAYOUT_DIR)/lane_aggregator.def: $(FLOW_BUILD)/eco.odb
	mkdir -p $(LAYOUT_DIR)
	cp $(FLOW_BUILD)/eco.def $@
	cp $(FLOW_BUILD)/eco.v $(LAYOUT_DIR)/lane_aggregator.v
	cp $(FLOW_BUILD)/eco.spef $(LAYOUT_DIR)/lane_aggregator.spef

$(LAYOUT_DIR)/lane_aggregator.v $(LAYOUT_DIR)/lane_aggregator.spef: $(LAYOUT_DIR)/lane_aggregator.def

$(LAYOUT_DIR)/lane_aggregator.gds: $(LAYOUT_DIR)/lane_aggregator.def $(FLOW_DIR)/gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds.py -rd def_file=$< -rd gds_file=$@ \
	  > $(FLOW_LOGS)/gds.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/gds.log; exit 1; }

# the highlights and labels of the pictures need the GUI
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb $(FLOW_DIR)/picture.tcl
	FLOW_PICTURE_DEF=$(FLOW_BUILD)/place.def FLOW_PICTURE=$@ \
	FLOW_PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui $(FLOW_DIR)/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/picture.log; exit 1; }

# the README's picture, of the routed block
DOC_PICTURE_DEF ?= $(LAYOUT_DIR)/lane_aggregator.def
doc/layout.png: $(DOC_PICTURE_DEF) $(FLOW_DIR)/picture.tcl
	@mkdir -p $(FLOW_LOGS)
	FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ \
	FLOW_PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui $(FLOW_DIR)/picture.tcl > $(FLOW_LOGS)/doc_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/doc_picture.log; exit 1; }

# floorplan and scan check
floorplan-check: $(FLOW_BUILD)/place.odb
	CHECK_DEF=$(FLOW_BUILD)/floorplan.def CHECK_STAGE=floorplan \
	  $(PNR) $(CHECKS_DIR)/floorplan_check.tcl
	CHECK_DEF=$(FLOW_BUILD)/place.def CHECK_STAGE=place \
	  $(PNR) $(CHECKS_DIR)/floorplan_check.tcl

# the check must fail on a mirrored bank 1 macro
floorplan-check-bad: $(FLOW_BUILD)/place.odb
	sed -E '/u_bank1_lo\.u_macro fakeram/ s/ N ;/ FN ;/' $(FLOW_BUILD)/place.def \
	  > $(FLOW_BUILD)/place_bad.def
	! CHECK_DEF=$(FLOW_BUILD)/place_bad.def CHECK_STAGE=place \
	  $(PNR) $(CHECKS_DIR)/floorplan_check.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

# hand-off views, one corner a session
VIEW_DIR ?= build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_DEF ?= $(LAYOUT_DIR)/lane_aggregator.def
VIEW_SPEF ?= $(LAYOUT_DIR)/lane_aggregator.spef
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
mode_sdc = $(if $(filter shift,$(1)),$(FLOW_SHIFT_SDC),$(FLOW_SDC))

.PHONY: views
views: $(VIEW_CORNERS:%=$(VIEW_DIR)/lane_aggregator_%.lib) $(VIEW_MODES:%=$(VIEW_DIR)/lane_aggregator_%.sdc) \
    $(LAYOUT_DIR)/lane_aggregator.gds
	cp $(LAYOUT_DIR)/lane_aggregator.v $(LAYOUT_DIR)/lane_aggregator.spef $(VIEW_DIR)/
	cp $(LAYOUT_DIR)/lane_aggregator.gds $(VIEW_DIR)/

$(VIEW_DIR)/lane_aggregator_%.lib: $(VIEW_DEF) $(VIEW_SPEF) $(FLOW_DIR)/views.tcl $(VIEW_DIR)/lane_aggregator_func.sdc
	@mkdir -p $(VIEW_DIR) $(FLOW_LOGS)
	VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$(VIEW_SPEF) \
	VIEW_SDC=$(VIEW_DIR)/lane_aggregator_func.sdc \
	  $(PNR) $(FLOW_DIR)/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 \
	  || { tail -n 30 $(FLOW_LOGS)/views_$*.log; exit 1; }

# the constraints of each mode with the port budgets written out, read at the
# slow and fast corners, one a session
$(HANDOFF_DIR)/%.sdc: $(VIEW_DEF) $(VIEW_SPEF) $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	@mkdir -p $(HANDOFF_DIR) $(FLOW_LOGS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	HANDOFF_SDC=$(call mode_sdc,$(word 1,$(subst _, ,$*))) VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$(VIEW_SPEF) \
	  $(PNR) $(FLOW_DIR)/handoff_sdc.tcl > $(FLOW_LOGS)/handoff_$*.log 2>&1 \
	  || { tail -n 30 $(FLOW_LOGS)/handoff_$*.log; exit 1; }

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(mode)_slow.sdc $(HANDOFF_DIR)/$(mode)_fast.sdc)

$(VIEW_DIR)/lane_aggregator_%.sdc: $(HANDOFF_DIR)/%_slow.sdc $(HANDOFF_DIR)/%_fast.sdc $(FLOW_DIR)/handoff_sdc.py
	@mkdir -p $(VIEW_DIR)
	python3 $(FLOW_DIR)/handoff_sdc.py --out $@ \
	  --slow $(HANDOFF_DIR)/$*_slow.sdc $(HANDOFF_DIR)/$*_slow.arrivals \
	  --fast $(HANDOFF_DIR)/$*_fast.sdc $(HANDOFF_DIR)/$*_fast.arrivals
