# Speed grade 9600: directed latency run of same-cycle 64-byte writes
# Included by flow/grade_9600.mk.

GRADE_RTL ?= $(addprefix $(GRADE_SOURCE)/,$(RTL))
GRADE_NETLIST ?= $(GRADE_BUILD)/6_final.v
GRADE_LATENCY_DIR ?= $(GRADE_BUILD)/latency
GRADE_LATENCY_BENCH := tb/ref_model.sv grade_9600/tb/latency_same_cycle_tb.sv

# bad input: one more register on the write path
GRADE_LATENCY_BAD_CASE := tests/cases/latency_write_delay.axi_port.sv.sed
GRADE_LATENCY_BAD_FILE := $(filter %/axi_port.sv,$(GRADE_RTL))

.PHONY: latency-9600 latency-9600-bad

# The RTL is the grade's source copy, and the RTL run needs the cell models for the clock cells
# that the RTL places. Each run passes only on its own closing line, so a crash never reads as a pass.
latency-9600: $(STARTUP_CELLS) $(GRADE_SOURCE)/design.json $(GRADE_NETLIST) $(GRADE_LATENCY_BENCH)
	@mkdir -p $(GRADE_LATENCY_DIR)
	$(SIMULATE) $(SIM_PARAMETER) NPAIRS=$(NPAIRS) $(SIM_LIBRARY) $(STARTUP_CELLS) \
	    $(GRADE_RTL) $(STARTUP_MODELS) $(GRADE_LATENCY_BENCH) > $(GRADE_LATENCY_DIR)/rtl.log 2>&1; \
	    status=$$?; grep -E '^(latency|FIGURE|worst|PASS|FAIL)' $(GRADE_LATENCY_DIR)/rtl.log; test $$status -eq 0
	grep -q '^PASS latency_same_cycle' $(GRADE_LATENCY_DIR)/rtl.log
	$(SIMULATE) $(SIM_DEFINE) STARTUP_NETLIST $(SIM_PARAMETER) NPAIRS=$(NPAIRS) $(SIM_LIBRARY) $(STARTUP_CELLS) \
	    rtl/adrift_pkg.sv $(GRADE_NETLIST) $(STARTUP_MODELS) $(GRADE_LATENCY_BENCH) \
	    > $(GRADE_LATENCY_DIR)/netlist.log 2>&1; \
	    status=$$?; grep -E '^(latency|FIGURE|worst|PASS|FAIL)' $(GRADE_LATENCY_DIR)/netlist.log; test $$status -eq 0
	grep -q '^PASS latency_same_cycle' $(GRADE_LATENCY_DIR)/netlist.log

latency-9600-bad: $(STARTUP_CELLS) $(GRADE_SOURCE)/design.json $(GRADE_LATENCY_BENCH)
	@mkdir -p $(GRADE_LATENCY_DIR)/bad
	@test -n "$(GRADE_LATENCY_BAD_FILE)"
	sed -f $(GRADE_LATENCY_BAD_CASE) $(GRADE_LATENCY_BAD_FILE) > $(GRADE_LATENCY_DIR)/bad/$(notdir $(GRADE_LATENCY_BAD_FILE))
	! cmp -s $(GRADE_LATENCY_BAD_FILE) $(GRADE_LATENCY_DIR)/bad/$(notdir $(GRADE_LATENCY_BAD_FILE))
	$(SIMULATE) $(SIM_PARAMETER) NPAIRS=$(NPAIRS) $(SIM_LIBRARY) $(STARTUP_CELLS) \
	    $(filter-out $(GRADE_LATENCY_BAD_FILE),$(GRADE_RTL)) $(GRADE_LATENCY_DIR)/bad/$(notdir $(GRADE_LATENCY_BAD_FILE)) \
	    $(STARTUP_MODELS) $(GRADE_LATENCY_BENCH) > $(GRADE_LATENCY_DIR)/bad/rtl.log 2>&1; test $$? -ne 0
	grep -E '^latency ' $(GRADE_LATENCY_DIR)/bad/rtl.log | head -4
	grep -m 1 '^FAIL latency [0-9]* cycles, expected' $(GRADE_LATENCY_DIR)/bad/rtl.log
	! grep -q '^PASS latency_same_cycle' $(GRADE_LATENCY_DIR)/bad/rtl.log
