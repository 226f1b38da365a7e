# Release 1.1: functional ECO on the routed database of release 1.0
# The RTL and bench change stands as one patch in eco/, applied to a copy of
# the sources in the ECO's build. That copy is synthesized as the reference
# for equivalence, and the layout comes from a script on the routed database
# of release 1.0. Every later target runs in the ECO's build with its own
# sign-off configuration.

ECO_PATCH := eco/pacing_both_lead.patch
ECO_BUILD := build/$(TOP)_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_SOURCE_FILES = $(RTL) $(wildcard tb/*.sv) design.json

ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) \
    RTL="$(addprefix $(ECO_SOURCE)/,$(RTL))" \
    ECO_START=$(BUILD)/6_final.odb ECO_EDITS=$(BLOCK_DIR)/eco_both_lead.tcl \
    SIGNOFF_CONFIG=signoff/$(TOP)_eco.toml \
    SIGNOFF_PICTURES="$(ECO_BUILD)/reports/final.png $(ECO_BUILD)/reports/eco_region.png" \
    FLOORPLAN_DEF=$(ECO_BUILD)/6_final.def SCAN_CHAINS=$(BUILD)/reports/scan_chains.txt

.PHONY: eco-source eco-1.1 signoff signoff-1.0

# patched copy of the sources, with the design file pointing at it
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_PATCH) $(ECO_SOURCE_FILES) flow/eco_source.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_SOURCE_FILES) $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	$(PYTHON) flow/eco_source.py $(ECO_SOURCE)

# release 1.1: the patched synthesis and the ECO layout with its GDS
eco-1.1: $(BUILD)/6_final.odb $(ECO_SOURCE)/design.json
	$(ECO_MAKE) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/6_final.gds

# sign-off of release 1.1, and of release 1.0 alone
signoff: eco-1.1
	$(ECO_MAKE) signoff-block

signoff-1.0: signoff-block

# any other target in the ECO's build, for example make eco-run-check-clocks
eco-run-%: eco-1.1
	$(ECO_MAKE) $*
