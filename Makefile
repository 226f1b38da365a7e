# ADRIFT-REC block build

TOP := adrift_rec
NPAIRS := 16
THREADS := 8
BUILD := build/$(TOP)
BLOCK_DIR := flow/$(TOP)
FLOW_LIB := flow/lib

# RTL and constraints
RTL := rtl/adrift_pkg.sv $(filter-out rtl/adrift_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SIGNOFF_HELPERS := /opt/signoff
RESETS := rst_root_n rst_mem_n rst_cfg_n

# ASAP7 views, slow corner
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := RVT LVT SLVT
LIB_CELLS := $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACROS := fakeram_256x64 fakeram7_64x256
LIB_MACROS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEF_TECH := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LEF_CELLS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
LEF_MACROS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

export TOP NPAIRS THREADS BUILD BLOCK_DIR FLOW_LIB SDC_FUNC SDC_SHIFT SIGNOFF_HELPERS RESETS
export PLATFORM_DIR RTL LIB_CELLS LIB_MACROS LEF_TECH LEF_CELLS LEF_MACROS
export SYNTH_DIR := $(BUILD)/synth
export REPORTS_DIR := $(BUILD)/reports

.DEFAULT_GOAL := finish

include tools/tools.mk
-include model/model.mk

.PHONY: synth floorplan place place-image clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
place-image: $(BUILD)/reports/place.png

# A stage runs again only when the content of its inputs changes, because its
# sum file is rewritten only when their hashes differ.
define stage_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_INPUTS = $(RTL) $(SDC_FUNC) $(BLOCK_DIR)/setup.tcl $(SYNTH_TOOL_FILES) $(SYNTH_ACTIVITY)

$(BUILD)/sums/synth.sum: FORCE
	$(call stage_sum,$(SYNTH_INPUTS),$(SYNTHESIZE) $(TOP) $(NPAIRS) $(LIB_CELLS) $(LIB_MACROS))

$(BUILD)/1_synth.v: $(BUILD)/sums/synth.sum
	@mkdir -p $(BUILD)/logs
	$(SYNTHESIZE) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }

# floorplan, macros, pins, taps and power grid, then the scan flops
FLOORPLAN_INPUTS = $(BUILD)/1_synth.v $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/floorplan.tcl \
    $(FLOW_LIB)/libraries.tcl $(FLOW_LIB)/floorplan.tcl $(wildcard $(FLOW_LIB)/scan_swap.tcl) \
    $(wildcard $(BLOCK_DIR)/pins.txt)

$(BUILD)/sums/floorplan.sum: $(BUILD)/1_synth.v FORCE
	$(call stage_sum,$(FLOORPLAN_INPUTS),$(LAYOUT) $(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS))

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/sums/floorplan.sum
	$(LAYOUT) -log $(BUILD)/logs/2_floorplan.log $(FLOW_LIB)/floorplan.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/2_floorplan.log; exit 1; }

# placement, scan chains, repair
PLACE_INPUTS = $(BUILD)/2_floorplan.odb $(SDC_FUNC) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/clock.tcl \
    $(FLOW_LIB)/libraries.tcl $(FLOW_LIB)/place.tcl $(FLOW_LIB)/report.tcl \
    $(wildcard $(FLOW_LIB)/scan_stitch.tcl) $(wildcard $(FLOW_LIB)/spares.tcl)

$(BUILD)/sums/place.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call stage_sum,$(PLACE_INPUTS),$(LAYOUT))

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(BUILD)/sums/place.sum
	$(LAYOUT) -log $(BUILD)/logs/3_place.log $(FLOW_LIB)/place.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/3_place.log; exit 1; }

# picture of the placed block
$(BUILD)/reports/place.png: $(BUILD)/3_place.def $(FLOW_LIB)/image.tcl
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$< IMAGE=$@ \
	    openroad -exit -no_splash $(FLOW_LIB)/image.tcl > $(BUILD)/logs/place_image.log 2>&1

clean:
	rm -rf $(BUILD)

# clock tree, routing and the later stages
include flow/stages.mk

# project checks beyond sign-off
include scripts/checks.mk
include scripts/scan.mk

# release 1.1, a functional ECO of release 1.0
include flow/eco.mk

# speed grade 9600, from release 1.1's sources
include flow/grade_9600.mk

# release 2.1, speed grade 9600 with its power recovered, from release 2.0's sources
include flow/grade_9600_lp.mk

# release 1.2, release 1.1 with five defects repaired, laid out again
include flow/release_1_2.mk

# release 1.3, release 1.2 with the stall rule below the slot threshold repaired
include flow/release_1_3.mk

# release 1.4, release 1.3 with the pair limit shared out, turns held while their pair owes and
# the owner's copy in the records of a linked first copy
include flow/release_1_4.mk

.PHONY: ci

# landing checks
ci:
	scripts/ci.sh

