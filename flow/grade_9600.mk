# Speed grade 9600: release 1.1 at a 0.833 ns root clock, in release 1.0.1's
# outline and pins. The grade is built from a copy of release 1.1's patched
# sources in a build of its own, with its own constraints and block settings.
# Any change of its own to those sources stands as a patch in grade_9600/.

GRADE := $(TOP)_9600
GRADE_BUILD := build/$(GRADE)
GRADE_SOURCE := $(GRADE_BUILD)/source
GRADE_PATCHES := $(sort $(wildcard grade_9600/*.patch))
GRADE_SDC_FUNC := grade_9600/constraints/$(TOP)_func.sdc
GRADE_SDC_SHIFT := $(SDC_SHIFT)
GRADE_PERIODS := clk_root=0.833

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) \
    RTL="$(addprefix $(GRADE_SOURCE)/,$(RTL))" \
    SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) BLOCK_DIR=flow/$(GRADE) \
    SIGNOFF_CONFIG=signoff/$(GRADE).toml

.PHONY: grade-source grade-9600 signoff-9600 place-9600

# release 1.1's patched sources, the grade's own patches on top, and a design
# file with the grade's sources, clocks and constraints
grade-source: $(GRADE_SOURCE)/design.json

$(GRADE_SOURCE)/design.json: $(ECO_SOURCE)/design.json $(GRADE_PATCHES) $(GRADE_SDC_FUNC) flow/grade_source.py
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cd $(ECO_SOURCE) && cp --parents $(filter-out design.json,$(ECO_SOURCE_FILES)) $(CURDIR)/$(GRADE_SOURCE)/
	cp design.json $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SOURCE) < $$patch || exit 1; done
	$(PYTHON) flow/grade_source.py $(GRADE_SOURCE) --period $(GRADE_PERIODS) \
	    --sdc $(GRADE_SDC_FUNC) $(GRADE_SDC_SHIFT) --config flow/$(GRADE)/setup.tcl

# The grade's pins stand where release 1.0.1's floorplan put them. The table
# is committed, so that the grade builds without release 1.0.1's layout, and
# this target writes it again from that floorplan.
.PHONY: grade-pins
grade-pins: $(BUILD)/2_floorplan.def
	$(PYTHON) flow/pin_table.py $(BUILD)/2_floorplan.def flow/$(GRADE)/pins.txt \
	    --source "release 1.0.1's floorplan (make floorplan)"

# the grade through placement, and to its GDS and hand-off views
place-9600: $(GRADE_SOURCE)/design.json
	$(GRADE_MAKE) place

grade-9600: $(GRADE_SOURCE)/design.json
	$(GRADE_MAKE) finish views

# sign-off of the grade, whose frozen start is release 1.0.1's layout
signoff-9600: $(BUILD)/6_final.def $(GRADE_SOURCE)/design.json
	$(GRADE_MAKE) signoff-block

# directed latency run of same-cycle 64-byte writes, on the RTL and the netlist
include grade_9600/bench.mk

# any other target in the grade's build, for example make grade-run-check-clocks
grade-run-%: $(GRADE_SOURCE)/design.json
	$(GRADE_MAKE) $*
