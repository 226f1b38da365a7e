# Clock tree, routing, ECO, finishing, hand-off views and sign-off
# Included by the top Makefile after tools/tools.mk.

.PHONY: cts route eco finish views image signoff-block

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
finish: $(BUILD)/6_final.gds
views: $(BUILD)/views/manifest.txt
image: $(BUILD)/reports/final.png $(BUILD)/reports/floorplan.png

# Every stage runs on the Makefile's THREADS. A thread count set for some
# targets only would pass on to their prerequisites, whose stage sums then
# change between make calls and rerun them.

# clock tree, with setup and hold repair at both corners
CTS_INPUTS = $(BUILD)/3_place.odb $(SDC_FUNC) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/clock.tcl \
    $(BLOCK_DIR)/clock_tree.tcl $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/cts.tcl

$(BUILD)/sums/cts.sum: $(BUILD)/3_place.odb FORCE
	$(call stage_sum,$(CTS_INPUTS),$(LAYOUT))

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(BUILD)/sums/cts.sum
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) -log $(BUILD)/logs/4_cts.log $(FLOW_LIB)/cts.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/4_cts.log; exit 1; }

# global and detailed routing, with repair on global routes and on extracted wires
ROUTE_INPUTS = $(BUILD)/4_cts.odb $(SDC_FUNC) $(BLOCK_DIR)/setup.tcl \
    $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/route.tcl

$(BUILD)/sums/route.sum: $(BUILD)/4_cts.odb FORCE
	$(call stage_sum,$(ROUTE_INPUTS),$(LAYOUT))

$(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(BUILD)/sums/route.sum
	$(LAYOUT) -log $(BUILD)/logs/5_route.log $(FLOW_LIB)/route.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/5_route.log; exit 1; }

# ECO rounds on the routed database: shift hold first, then named fixes and
# functional repair on extracted wires, each with an incremental route of the
# touched nets
ECO_INPUTS = $(BUILD)/5_route.odb $(SDC_FUNC) $(SDC_SHIFT) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/eco.tcl \
    $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_route.tcl \
    $(FLOW_LIB)/eco_shift.tcl $(wildcard $(FLOW_LIB)/vt_recover.tcl)

$(BUILD)/sums/eco.sum: $(BUILD)/5_route.odb FORCE
	$(call stage_sum,$(ECO_INPUTS),$(LAYOUT))

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(BUILD)/sums/eco.sum
	$(LAYOUT) -log $(BUILD)/logs/5_eco_shift.log $(FLOW_LIB)/eco_shift.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/5_eco_shift.log; exit 1; }
	$(LAYOUT) -log $(BUILD)/logs/5_eco.log $(FLOW_LIB)/eco.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/5_eco.log; exit 1; }

# fill, final database, netlist and parasitics
# A functional ECO's build takes its final database from its own stage on the
# routed database of the release instead (ECO_START, see flow/eco.mk).
ifeq ($(ECO_START),)
# fill, final database, netlist and parasitics
FINISH_INPUTS = $(BUILD)/5_eco.odb $(SDC_FUNC) $(BLOCK_DIR)/setup.tcl \
    $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/finish.tcl

$(BUILD)/sums/finish.sum: $(BUILD)/5_eco.odb FORCE
	$(call stage_sum,$(FINISH_INPUTS),$(LAYOUT))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/sums/finish.sum
	$(LAYOUT) -log $(BUILD)/logs/6_final.log $(FLOW_LIB)/finish.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/6_final.log; exit 1; }
else
include flow/eco_stage.mk
endif

# GDS: the DEF streamed with the platform's layer map, cells kept as instances
# and filled from the kit's layouts. The SRAM macros have no layout in the kit.
GDS_CELLS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON ?= python3

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(FLOW_LIB)/merge_gds.py
	$(PYTHON) $(FLOW_LIB)/merge_gds.py --def $< --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS) \
	    --cells $(GDS_CELLS) --allow-empty 'fakeram.*' $@ > $(BUILD)/logs/6_final_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/6_final_gds.log; exit 1; }

# picture of the floorplan: macros, placed cells coloured by unit, and pins
$(BUILD)/reports/floorplan.png: $(BUILD)/3_place.def $(FLOW_LIB)/floorplan_image.py
	$(PYTHON) $(FLOW_LIB)/floorplan_image.py --def $< --width 600 \
	    --lef $(LEF_CELLS) $(LEF_MACROS) -- $@ > $(BUILD)/logs/floorplan_image.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/floorplan_image.log; exit 1; }

# pictures of the final layout: every wire, and the clock nets over the macros
$(BUILD)/reports/final.png $(BUILD)/reports/final_clock.png &: $(BUILD)/6_final.def $(FLOW_LIB)/image.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$< IMAGE=$(BUILD)/reports/final.png IMAGE_WIDTH=480 \
	    openroad -exit -no_splash $(FLOW_LIB)/image.tcl > $(BUILD)/logs/final_image.log 2>&1
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$< IMAGE=$(BUILD)/reports/final_clock.png IMAGE_WIDTH=480 \
	    IMAGE_SIGNALS=0 openroad -exit -no_splash $(FLOW_LIB)/image.tcl > $(BUILD)/logs/final_clock_image.log 2>&1

# hand-off views
# Every timing view comes from a session of its own with one corner loaded.
# The timing models are written from the constraints without the driving
# cell of the ports, and the hand-off constraints from the committed ones,
# with plain port delays.
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_MODES := func:$(SDC_FUNC) shift:$(SDC_SHIFT)
VIEW_CORNERS := SS FF
export VIEWS_DIR VIEWS_WORK

VIEW_NAMES := $(TOP).gds $(TOP).lef $(TOP).pins $(TOP).v \
    $(foreach corner,ss ff,$(TOP).$(corner).spef \
        $(foreach mode,func shift,$(TOP)_$(mode)_$(corner).lib $(TOP)_$(mode)_$(corner).sdc)) \
    manifest.txt
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))

VIEWS_INPUTS = $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.gds $(SDC_FUNC) $(SDC_SHIFT) \
    $(BLOCK_DIR)/setup.tcl $(FLOW_LIB)/abstract.tcl $(FLOW_LIB)/views.tcl $(FLOW_LIB)/handoff_sdc.tcl

$(BUILD)/sums/views.sum: $(BUILD)/6_final.odb $(BUILD)/6_final.v $(BUILD)/6_final.gds FORCE
	$(call stage_sum,$(VIEWS_INPUTS),$(LAYOUT) $(VIEW_MODES) $(VIEW_CORNERS) $(LIB_CELLS) $(LIB_MACROS))

$(VIEW_FILES) &: $(BUILD)/sums/views.sum
	@rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK) $(BUILD)/logs
	$(LAYOUT) -log $(BUILD)/logs/views_abstract.log $(FLOW_LIB)/abstract.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/views_abstract.log; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	    for pair in $(VIEW_MODES); do \
	        mode=$${pair%%:*}; sdc=$${pair#*:}; log=$(BUILD)/logs/views_$${mode}_$$corner; \
	        grep -v '^set_driving_cell' $$sdc > $(VIEWS_WORK)/$(TOP)_$${mode}_model.sdc; \
	        echo "views: $$mode at $$corner"; \
	        VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS_WORK)/$(TOP)_$${mode}_model.sdc \
	            $(LAYOUT) -log $$log.log $(FLOW_LIB)/views.tcl > /dev/null \
	            || { tail -20 $$log.log; exit 1; }; \
	        VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$$sdc \
	            $(LAYOUT) -log $${log}_sdc.log $(FLOW_LIB)/handoff_sdc.tcl > /dev/null \
	            || { tail -20 $${log}_sdc.log; exit 1; }; \
	    done; \
	done
	cp $(BUILD)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(BUILD)/6_final.v $(VIEWS_DIR)/$(TOP).v
	$(call views_manifest,$(VIEWS_DIR)/manifest.txt)

# The manifest names the commit of the checkout, and says so where the
# inputs of the views differ from it.
define views_manifest
	@{ echo "$(TOP) hand-off views"; \
	  echo "commit  $$(git rev-parse HEAD 2>/dev/null || echo unknown)$$(git status --porcelain -- $(filter-out $(BUILD)/%,$(VIEWS_INPUTS)) 2>/dev/null | grep -q . && echo ' with local changes to the view inputs')"; \
	  echo "layout  $(BUILD)/6_final.odb"; \
	  echo "session $(LAYOUT)"; \
	  echo ""; \
	  printf '%-26s %-28s %s\n' file content "written by"; \
	  printf '%-26s %-28s %s\n' $(TOP).gds "layout with cell layouts" "$(FLOW_LIB)/merge_gds.py (make finish), copied"; \
	  printf '%-26s %-28s %s\n' $(TOP).v "final netlist" "$(FLOW_LIB)/finish.tcl (make finish), copied"; \
	  printf '%-26s %-28s %s\n' $(TOP).lef "abstract" "$(FLOW_LIB)/abstract.tcl"; \
	  printf '%-26s %-28s %s\n' $(TOP).pins "pin order" "$(FLOW_LIB)/abstract.tcl"; \
	  for corner in ss ff; do \
	      printf '%-26s %-28s %s\n' $(TOP).$$corner.spef "parasitics" "$(FLOW_LIB)/views.tcl"; \
	      for mode in func shift; do \
	          printf '%-26s %-28s %s\n' $(TOP)_$${mode}_$$corner.lib "timing model" "$(FLOW_LIB)/views.tcl"; \
	          printf '%-26s %-28s %s\n' $(TOP)_$${mode}_$$corner.sdc "constraints" "$(FLOW_LIB)/handoff_sdc.tcl"; \
	      done; \
	  done; } > $(1)
endef

# sign-off of the final layout, then our own checks on it
# Every step runs even after a failure, and the target fails if any did.
SIGNOFF_CHECKS := check-clocks check-views crossings check-slvt check-startup scan-shift check-floorplan
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

# The sign-off command runs up to 12 checks side by side, most of them on one
# core each, which leaves the rest of the machine's 15 cores to the few that
# take more.
SIGNOFF_JOBS := 12

SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_PICTURES ?= $(BUILD)/reports/final.png $(BUILD)/reports/floorplan.png

signoff-block: $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.spef $(BUILD)/6_final.v \
    $(VIEWS_DIR)/$(TOP).lef $(SIGNOFF_PICTURES)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check STARTUP_NETLIST=$(BUILD)/6_final.v \
	        SCAN_NETLIST=$(BUILD)/6_final.v || { status=1; echo "FAIL $$check"; }; \
	done; \
	exit $$status
