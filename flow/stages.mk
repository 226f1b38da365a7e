# Clock tree, routing, ECO, finishing, hand-off views and sign-off
# Included by the top Makefile after tools/tools.mk.

.PHONY: cts route eco finish views image signoff

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
finish: $(BUILD)/6_final.gds
views: $(BUILD)/views/$(TOP).lef
image: $(BUILD)/reports/final.png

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
    $(FLOW_LIB)/eco_shift.tcl

$(BUILD)/sums/eco.sum: $(BUILD)/5_route.odb FORCE
	$(call stage_sum,$(ECO_INPUTS),$(LAYOUT))

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(BUILD)/sums/eco.sum
	$(LAYOUT) -log $(BUILD)/logs/5_eco_shift.log $(FLOW_LIB)/eco_shift.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/5_eco_shift.log; exit 1; }
	$(LAYOUT) -log $(BUILD)/logs/5_eco.log $(FLOW_LIB)/eco.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/5_eco.log; exit 1; }

# fill, final database, netlist and parasitics
FINISH_INPUTS = $(BUILD)/5_eco.odb $(SDC_FUNC) $(BLOCK_DIR)/setup.tcl \
    $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/finish.tcl

$(BUILD)/sums/finish.sum: $(BUILD)/5_eco.odb FORCE
	$(call stage_sum,$(FINISH_INPUTS),$(LAYOUT))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/sums/finish.sum
	$(LAYOUT) -log $(BUILD)/logs/6_final.log $(FLOW_LIB)/finish.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/6_final.log; exit 1; }

# GDS: the DEF streamed with the platform's layer map, cells kept as instances
# and filled from the kit's layouts. The SRAM macros have no layout in the kit.
GDS_CELLS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON ?= python3

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(FLOW_LIB)/merge_gds.py
	$(PYTHON) $(FLOW_LIB)/merge_gds.py --def $< --top $(TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS) \
	    --cells $(GDS_CELLS) --allow-empty 'fakeram.*' $@ > $(BUILD)/logs/6_final_gds.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/6_final_gds.log; exit 1; }

# pictures of the final layout: every wire, and the clock nets over the macros
$(BUILD)/reports/final.png $(BUILD)/reports/final_clock.png &: $(BUILD)/6_final.def $(FLOW_LIB)/image.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$< IMAGE=$(BUILD)/reports/final.png IMAGE_WIDTH=480 \
	    openroad -exit -no_splash $(FLOW_LIB)/image.tcl > $(BUILD)/logs/final_image.log 2>&1
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$< IMAGE=$(BUILD)/reports/final_clock.png IMAGE_WIDTH=480 \
	    IMAGE_SIGNALS=0 openroad -exit -no_splash $(FLOW_LIB)/image.tcl > $(BUILD)/logs/final_clock_image.log 2>&1

# hand-off views, one corner a session, and the pin order
# The timing models are written from the functional constraints without the
# driving cell of the ports.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF
export VIEWS_DIR

$(VIEWS_DIR)/$(TOP).lef: $(BUILD)/6_final.odb $(BUILD)/6_final.v $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_LIB)/views.tcl
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(VIEWS_DIR)/$(TOP)_model.sdc
	cp $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/6_final.v $(VIEWS_DIR)/
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS_DIR)/$(TOP)_model.sdc \
	        $(LAYOUT) -log $(BUILD)/logs/views_$$corner.log $(FLOW_LIB)/views.tcl > /dev/null \
	        || { tail -20 $(BUILD)/logs/views_$$corner.log; exit 1; }; \
	done

# sign-off of the final layout, then our own checks on it
# Every step runs even after a failure, and the target fails if any did.
SIGNOFF_CHECKS := check-clocks check-slvt check-startup scan-shift check-floorplan
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/6_final.def $(BUILD)/6_final.gds $(BUILD)/6_final.spef $(BUILD)/6_final.v \
    $(VIEWS_DIR)/$(TOP).lef $(BUILD)/reports/final.png
	@status=0; \
	signoff run signoff/$(TOP).toml -j 4 $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check STARTUP_NETLIST=$(BUILD)/6_final.v \
	        SCAN_NETLIST=$(BUILD)/6_final.v || { status=1; echo "FAIL $$check"; }; \
	done; \
	exit $$status
