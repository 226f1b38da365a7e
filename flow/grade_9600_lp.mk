# Release 2.1: speed grade 9600 with its standard-cell power recovered, in
# release 1.0.1's outline and pins. It is built from a copy of release 2.0's
# sources in a build of its own, with its own block settings. Synthesis reads
# a run of the workload on that copy to place its clock gates. Any change of
# its own to the sources stands as a patch in grade_9600_lp/.

LP := $(TOP)_9600_lp
LP_BUILD := build/$(LP)
LP_SOURCE := $(LP_BUILD)/source
LP_PATCHES := $(sort $(wildcard grade_9600_lp/*.patch))
LP_RTL = $(addprefix $(LP_SOURCE)/,$(RTL))
LP_ACTIVITY := $(LP_BUILD)/activity/workload.vcd

LP_BLOCK ?= flow/$(LP)
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) \
    RTL="$(LP_RTL)" \
    SDC_FUNC=$(GRADE_SDC_FUNC) SDC_SHIFT=$(GRADE_SDC_SHIFT) BLOCK_DIR=$(LP_BLOCK) \
    SIGNOFF_CONFIG=signoff/$(LP).toml SYNTH_ACTIVITY=$(LP_ACTIVITY)

.PHONY: lp-source lp-activity grade-9600-lp place-9600-lp cts-9600-lp signoff-9600-lp

# release 2.0's sources, the release's own patches on top
lp-source: $(LP_SOURCE)/design.json

$(LP_SOURCE)/design.json: $(GRADE_SOURCE)/design.json $(LP_PATCHES) flow/grade_source.py
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cd $(ECO_SOURCE) && cp --parents $(filter-out design.json,$(ECO_SOURCE_FILES)) $(CURDIR)/$(LP_SOURCE)/
	cp design.json $(LP_SOURCE)/
	for patch in $(GRADE_PATCHES) $(LP_PATCHES); do patch -p1 -s -d $(LP_SOURCE) < $$patch || exit 1; done
	$(PYTHON) flow/grade_source.py $(LP_SOURCE) --period $(GRADE_PERIODS) \
	    --sdc $(GRADE_SDC_FUNC) $(GRADE_SDC_SHIFT) --config flow/$(LP)/setup.tcl

# the sign-off bench's workload test on the release's RTL, dumped for synthesis
# The run passes only on the bench's own closing line.
lp-activity: $(LP_ACTIVITY)

$(LP_ACTIVITY): $(LP_SOURCE)/design.json $(STARTUP_CELLS) $(STARTUP_MODELS)
	@mkdir -p $(@D)
	$(SIMULATE) $(SIM_LIBRARY) $(STARTUP_CELLS) $(LP_RTL) $(STARTUP_MODELS) \
	    $(LP_SOURCE)/tb/ref_model.sv $(LP_SOURCE)/tb/adrift_rec_tb.sv $(SIM_TOP) adrift_rec_tb \
	    +test=workload +period_ns=$(word 2,$(subst =, ,$(GRADE_PERIODS))) $(SIM_DUMP) $@.new \
	    > $(@D)/workload.log 2>&1; status=$$?; tail -3 $(@D)/workload.log; test $$status -eq 0
	grep -q '^BENCH PASS' $(@D)/workload.log
	mv $@.new $@

# the release through placement or the clock tree, and to its GDS and hand-off views
place-9600-lp: $(LP_ACTIVITY)
	$(LP_MAKE) place

cts-9600-lp: $(LP_ACTIVITY)
	$(LP_MAKE) cts

grade-9600-lp: $(LP_ACTIVITY)
	$(LP_MAKE) finish views

# sign-off of the release, whose frozen start is release 1.0.1's layout, then
# the directed latency run, the reset-alone runs and the power by class. These
# run from the top, where RTL names the plain sources and LP_RTL the copy.
LP_CHECKS := lp-latency lp-reset-alone lp-power-classes

signoff-9600-lp: $(BUILD)/6_final.def $(LP_ACTIVITY)
	@status=0; $(LP_MAKE) signoff-block || status=1; \
	for check in $(LP_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || { status=1; echo "FAIL $$check"; }; \
	done; \
	exit $$status

# each domain's reset alone in mid-traffic, on the release's RTL and netlist
RESET_ALONE_SOURCE := $(LP_SOURCE)
RESET_ALONE_NETLIST := $(LP_BUILD)/6_final.v
RESET_ALONE_DIR := $(LP_BUILD)/reset_alone
include grade_9600_lp/bench.mk

.PHONY: lp-latency lp-reset-alone lp-power-classes
lp-latency: $(LP_SOURCE)/design.json
	$(MAKE) --no-print-directory latency-9600 GRADE_RTL="$(LP_RTL)" GRADE_NETLIST=$(LP_BUILD)/6_final.v \
	    GRADE_LATENCY_DIR=$(LP_BUILD)/latency

lp-reset-alone: reset-alone-9600-lp

LP_POWER_RUN ?= build/signoff/$(LP)
lp-power-classes:
	$(PYTHON) scripts/power_classes.py --netlist $(LP_POWER_RUN)/layout/final.v \
	    --instances $(LP_POWER_RUN)/power/instances.tsv --activity $(LP_POWER_RUN)/activity/activity.tcl \
	    --vcd $(LP_ACTIVITY) --out $(LP_BUILD)/reports/power_classes --summary

# any other target in the release's build, for example make lp-run-check-clocks
lp-run-%: $(LP_ACTIVITY)
	$(LP_MAKE) $*
