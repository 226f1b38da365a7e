# Block checks beyond sign-off: clock tree, crossings, hand-off views, SLVT share
# and four-state start-up
# Included by the top Makefile after tools/tools.mk.

CHECK_WORK := $(BUILD)/checks
TIMER = openroad -exit -no_splash -threads $(THREADS)

# databases under check
# Before routing, point CLOCK_DEF at the clock tree stage and leave CLOCK_SPEF
# empty, so that the parasitics are estimated from placement.
CLOCK_DEF ?= $(BUILD)/6_final.def
CLOCK_SPEF ?= $(BUILD)/6_final.spef
SLVT_DESIGN ?= $(BUILD)/6_final.def
STARTUP_NETLIST ?= $(BUILD)/1_synth.v

# bad inputs, each of which its script must reject
CLOCK_BAD_CASE := tests/cases/clock_divider_far.def.sed
SLVT_BAD_CASE := tests/cases/slvt_rvt_swapped.def.sed
STARTUP_BAD_CASE := tests/cases/startup_irq_undriven.cfg_regs.sv.sed
STARTUP_BAD_FILE := rtl/cfg_regs.sv
VIEWS_BAD_CASE := tests/cases/views_div_sync_arcs.lib.sed

.PHONY: check-clocks check-clocks-bad crossings check-views check-views-bad
.PHONY: check-slvt check-slvt-bad check-startup check-startup-bad

# clock tree at both corners
# A corner passes only on its own closing line, so a crash or a missing
# report never reads as a pass.
check-clocks:
	@mkdir -p $(REPORTS_DIR)
	@status=0; \
	for corner in SS FF; do \
	    log=$(REPORTS_DIR)/clocks_$$corner.log; \
	    CHECK_CORNER=$$corner CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) \
	        $(TIMER) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|INFO) ' $$log || tail -5 $$log; \
	    grep -q "^clock report at $$corner: passed" $$log || status=1; \
	done; \
	exit $$status

check-clocks-bad:
	@mkdir -p $(CHECK_WORK)/clock_bad
	sed -f $(CLOCK_BAD_CASE) $(CLOCK_DEF) > $(CHECK_WORK)/clock_bad/design.def
	! cmp -s $(CLOCK_DEF) $(CHECK_WORK)/clock_bad/design.def
	CHECK_CORNER=SS CHECK_DEF=$(CHECK_WORK)/clock_bad/design.def CHECK_SPEF= \
	    CHECK_REPORTS=$(CHECK_WORK)/clock_bad \
	    $(TIMER) scripts/clock_report.tcl > $(CHECK_WORK)/clock_bad/clocks_SS.log 2>&1; \
	    test $$? -eq 1
	grep '^FAIL insertion_clk_mem_SS' $(CHECK_WORK)/clock_bad/clocks_SS.log

# crossing report
# The clock report writes each corner's crossing table as data, and the
# document is made from both corners. It is written even where a crossing
# misses its limit, which check-clocks fails.
CROSSING_DOC ?= $(REPORTS_DIR)/crossings.rst

crossings:
	@mkdir -p $(REPORTS_DIR)
	@for corner in SS FF; do \
	    data=$(REPORTS_DIR)/crossings_$$corner.data; log=$(REPORTS_DIR)/crossings_$$corner.log; \
	    rm -f $$data; \
	    CHECK_CORNER=$$corner CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) \
	        $(TIMER) scripts/clock_report.tcl > $$log 2>&1; \
	    test -s $$data || { tail -5 $$log; exit 1; }; \
	done
	tclsh scripts/crossing_doc.tcl $(CROSSING_DOC) \
	    "$$(git rev-parse HEAD)$$(git diff --quiet HEAD -- 2>/dev/null || echo ' with local changes')" \
	    $(REPORTS_DIR)/crossings_SS.data $(REPORTS_DIR)/crossings_FF.data

# hand-off views against the routed block
# Each mode and corner passes only on its own closing line.
VIEW_CHECKS := func:SS func:FF shift:SS shift:FF

check-views: $(VIEW_FILES)
	@mkdir -p $(CHECK_WORK)/views
	@status=0; \
	for pair in $(VIEW_CHECKS); do \
	    mode=$${pair%%:*}; corner=$${pair#*:}; tag=$${mode}_$$(echo $$corner | tr A-Z a-z); \
	    log=$(CHECK_WORK)/views/check_$$tag.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner $(TIMER) scripts/check_views.tcl > $$log 2>&1 || status=1; \
	    sed -n '/^check /,$$p' $$log | grep . || tail -5 $$log; \
	    grep -q "^PASS views_$$tag:" $$log || status=1; \
	done; \
	exit $$status

check-views-bad: $(VIEW_FILES)
	@mkdir -p $(CHECK_WORK)/views_bad
	sed -f $(VIEWS_BAD_CASE) $(VIEWS_DIR)/$(TOP)_func_ss.lib > $(CHECK_WORK)/views_bad/$(TOP)_func_ss.lib
	! cmp -s $(VIEWS_DIR)/$(TOP)_func_ss.lib $(CHECK_WORK)/views_bad/$(TOP)_func_ss.lib
	CHECK_MODE=func CHECK_CORNER=SS CHECK_LIB=$(CHECK_WORK)/views_bad/$(TOP)_func_ss.lib \
	    CHECK_WORK=$(CHECK_WORK)/views_bad $(TIMER) scripts/check_views.tcl \
	    > $(CHECK_WORK)/views_bad/check.log 2>&1; test $$? -eq 1
	grep '^  div_sync setup: block .*, model INF' $(CHECK_WORK)/views_bad/check.log
	grep '^FAIL views_func_ss:' $(CHECK_WORK)/views_bad/check.log

# SLVT share
check-slvt:
	tclsh scripts/slvt_share.tcl $(SLVT_DESIGN) $(LEF_CELLS)

check-slvt-bad:
	@mkdir -p $(CHECK_WORK)/slvt_bad
	sed -f $(SLVT_BAD_CASE) $(SLVT_DESIGN) > $(CHECK_WORK)/slvt_bad/design.def
	tclsh scripts/slvt_share.tcl $(CHECK_WORK)/slvt_bad/design.def $(LEF_CELLS) \
	    > $(CHECK_WORK)/slvt_bad/slvt.log 2>&1; test $$? -eq 1
	grep '^FAIL slvt_share .* cells SLVT' $(CHECK_WORK)/slvt_bad/slvt.log

# four-state start-up
# The kit has simulation models for its RVT cells only. The LVT and SLVT cells
# are renamed copies of them, joined into one library file with a single set
# of primitives, because the simulator would not resolve primitives spread over
# several library files.
STARTUP_DIR := $(CHECK_WORK)/startup
STARTUP_CELLS := $(STARTUP_DIR)/asap7_cells.v
STARTUP_MODELS := models/fakeram_256x64.sv models/fakeram7_64x256.sv
STARTUP_BENCH := scripts/startup_x.sv

$(STARTUP_CELLS): $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	@test -n "$^"
	@{ cat $^; \
	  for flavour in L SL; do \
	      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\>/_ASAP7_75t_$$flavour/g" $^; \
	  done; } > $@

check-startup: $(STARTUP_CELLS) $(STARTUP_NETLIST)
	@mkdir -p $(STARTUP_DIR)
	$(SIMULATE) $(SIM_PARAMETER) NPAIRS=$(NPAIRS) $(SIM_LIBRARY) $(STARTUP_CELLS) \
	    $(RTL) $(STARTUP_MODELS) $(STARTUP_BENCH) > $(STARTUP_DIR)/rtl.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|startup)' $(STARTUP_DIR)/rtl.log; test $$status -eq 0
	grep -q '^PASS startup_x' $(STARTUP_DIR)/rtl.log
	$(SIMULATE) $(SIM_DEFINE) STARTUP_NETLIST $(SIM_PARAMETER) NPAIRS=$(NPAIRS) $(SIM_LIBRARY) $(STARTUP_CELLS) \
	    rtl/adrift_pkg.sv $(STARTUP_NETLIST) $(STARTUP_MODELS) $(STARTUP_BENCH) > $(STARTUP_DIR)/netlist.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|startup)' $(STARTUP_DIR)/netlist.log; test $$status -eq 0
	grep -q '^PASS startup_x' $(STARTUP_DIR)/netlist.log

check-startup-bad: $(STARTUP_CELLS)
	@mkdir -p $(STARTUP_DIR)/bad
	sed -f $(STARTUP_BAD_CASE) $(STARTUP_BAD_FILE) > $(STARTUP_DIR)/bad/$(notdir $(STARTUP_BAD_FILE))
	! cmp -s $(STARTUP_BAD_FILE) $(STARTUP_DIR)/bad/$(notdir $(STARTUP_BAD_FILE))
	$(SIMULATE) $(SIM_PARAMETER) NPAIRS=$(NPAIRS) $(SIM_LIBRARY) $(STARTUP_CELLS) \
	    $(filter-out $(STARTUP_BAD_FILE),$(RTL)) $(STARTUP_DIR)/bad/$(notdir $(STARTUP_BAD_FILE)) \
	    $(STARTUP_MODELS) $(STARTUP_BENCH) > $(STARTUP_DIR)/bad/rtl.log 2>&1; test $$? -ne 0
	grep 'unknown control outputs.*cfg_irq' $(STARTUP_DIR)/bad/rtl.log | head -1
