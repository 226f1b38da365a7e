# Final database of a functional ECO
# Included by flow/stages.mk in an ECO's build, where ECO_START names the
# routed database of the release and ECO_EDITS the block's edits.

export ECO_START ECO_EDITS

ECO_STAGE_INPUTS = $(ECO_START) $(ECO_EDITS) $(SDC_FUNC) $(BLOCK_DIR)/setup.tcl \
    $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/report.tcl $(FLOW_LIB)/eco_route.tcl $(FLOW_LIB)/eco_release.tcl

$(BUILD)/sums/eco_release.sum: FORCE
	$(call stage_sum,$(ECO_STAGE_INPUTS),$(LAYOUT))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef &: $(BUILD)/sums/eco_release.sum
	@mkdir -p $(BUILD)/logs
	$(LAYOUT) -log $(BUILD)/logs/6_eco_release.log $(FLOW_LIB)/eco_release.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/6_eco_release.log; exit 1; }

# picture of the region of the new cells, drawn on top of the placed cells
# coloured by unit
$(BUILD)/reports/eco_region.png: $(BUILD)/6_final.def $(FLOW_LIB)/floorplan_image.py
	@mkdir -p $(@D) $(BUILD)/logs
	$(PYTHON) $(FLOW_LIB)/floorplan_image.py --def $< --width 500 --highlight eco_ \
	    --lef $(LEF_CELLS) $(LEF_MACROS) -- $@ > $(BUILD)/logs/eco_region_image.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/eco_region_image.log; exit 1; }
