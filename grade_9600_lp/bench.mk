# Release 2.1: each domain's reset alone in mid-traffic, on the RTL and the routed netlist
# Included by flow/grade_9600_lp.mk.

# Release 2.0's source copy and routed netlist stand in until the including file sets these to
# the release's own (for example RESET_ALONE_SOURCE := $(LP_SOURCE)).
RESET_ALONE_SOURCE ?= build/adrift_rec_9600/source
RESET_ALONE_RTL ?= $(addprefix $(RESET_ALONE_SOURCE)/,$(RTL))
RESET_ALONE_NETLIST ?= build/adrift_rec_9600/6_final.v
RESET_ALONE_DIR ?= build/adrift_rec_9600/reset_alone
RESET_ALONE_BENCH := tb/ref_model.sv grade_9600_lp/tb/reset_alone_tb.sv
RESET_ALONE_PACKAGE = $(filter %/adrift_pkg.sv,$(RESET_ALONE_RTL))

# The bench's own lines: what each case saw, every failed check and the closing line
RESET_ALONE_LINES := '(^| )reset_alone[ :]|^(PASS|FAIL) reset_alone'

# bad inputs: the AW valid register without its mem reset, and the response links' credit counts
# without the root reset alone
RESET_ALONE_BAD_AW := tests/cases/reset_alone_aw_valid.axi_port.sv.sed
RESET_ALONE_BAD_AW_FILE = $(filter %/axi_port.sv,$(RESET_ALONE_RTL))
RESET_ALONE_BAD_AW_SEEN := 'AXI valid during mem reset'
RESET_ALONE_BAD_AW_TAKEN := 'takes AW [0-9a-f]+, which was on offer at cycle [0-9]+ when the mem reset cleared'
RESET_ALONE_BAD_CREDIT := tests/cases/reset_alone_credit_count.response_buffer.sv.sed
RESET_ALONE_BAD_CREDIT_FILE = $(filter %/response_buffer.sv,$(RESET_ALONE_RTL))
RESET_ALONE_BAD_CREDIT_SEEN := 'response link [01] sent [0-7] flits after the root reset'
RESET_ALONE_BAD_CREDIT_INSIDE := 'credit count [0-7] in the first cycle after the root reset'

.PHONY: reset-alone-9600-lp reset-alone-9600-lp-bad

# The RTL run needs the cell models for the clock cells that the RTL places. Each run passes only
# on its own closing line, so a crash never reads as a pass.
reset-alone-9600-lp: $(STARTUP_CELLS) $(RESET_ALONE_SOURCE)/design.json $(RESET_ALONE_NETLIST) $(RESET_ALONE_BENCH)
	@mkdir -p $(RESET_ALONE_DIR)
	$(SIMULATE) $(SIM_PARAMETER) NPAIRS=$(NPAIRS) $(SIM_LIBRARY) $(STARTUP_CELLS) \
	    $(RESET_ALONE_RTL) $(STARTUP_MODELS) $(RESET_ALONE_BENCH) > $(RESET_ALONE_DIR)/rtl.log 2>&1; \
	    status=$$?; grep -E $(RESET_ALONE_LINES) $(RESET_ALONE_DIR)/rtl.log; test $$status -eq 0
	grep -q '^PASS reset_alone$$' $(RESET_ALONE_DIR)/rtl.log
	$(SIMULATE) $(SIM_DEFINE) STARTUP_NETLIST $(SIM_PARAMETER) NPAIRS=$(NPAIRS) $(SIM_LIBRARY) $(STARTUP_CELLS) \
	    $(RESET_ALONE_PACKAGE) $(RESET_ALONE_NETLIST) $(STARTUP_MODELS) $(RESET_ALONE_BENCH) \
	    > $(RESET_ALONE_DIR)/netlist.log 2>&1; \
	    status=$$?; grep -E $(RESET_ALONE_LINES) $(RESET_ALONE_DIR)/netlist.log; test $$status -eq 0
	grep -q '^PASS reset_alone$$' $(RESET_ALONE_DIR)/netlist.log

# one bad input on a copy of its RTL file: $(1) sed case, $(2) file, $(3) folder, $(4) and $(5)
# failures that the bench must report
define reset_alone_bad
	@mkdir -p $(3)
	@test -n "$(2)"
	sed -f $(1) $(2) > $(3)/$(notdir $(2))
	! cmp -s $(2) $(3)/$(notdir $(2))
	$(SIMULATE) $(SIM_PARAMETER) NPAIRS=$(NPAIRS) $(SIM_LIBRARY) $(STARTUP_CELLS) \
	    $(filter-out $(2),$(RESET_ALONE_RTL)) $(3)/$(notdir $(2)) $(STARTUP_MODELS) $(RESET_ALONE_BENCH) \
	    > $(3)/rtl.log 2>&1; test $$? -ne 0
	grep -E -m 6 'reset_alone [a-z]+ case [0-9]+, cycle' $(3)/rtl.log
	grep -E -m 1 $(4) $(3)/rtl.log
	grep -E -m 1 $(5) $(3)/rtl.log
	grep '^FAIL reset_alone' $(3)/rtl.log
	! grep -q '^PASS reset_alone' $(3)/rtl.log
endef

reset-alone-9600-lp-bad: $(STARTUP_CELLS) $(RESET_ALONE_SOURCE)/design.json $(RESET_ALONE_BENCH) \
    $(RESET_ALONE_BAD_AW) $(RESET_ALONE_BAD_CREDIT)
	$(call reset_alone_bad,$(RESET_ALONE_BAD_AW),$(RESET_ALONE_BAD_AW_FILE),$(RESET_ALONE_DIR)/bad_aw_valid,$(RESET_ALONE_BAD_AW_SEEN),$(RESET_ALONE_BAD_AW_TAKEN))
	$(call reset_alone_bad,$(RESET_ALONE_BAD_CREDIT),$(RESET_ALONE_BAD_CREDIT_FILE),$(RESET_ALONE_DIR)/bad_credit_count,$(RESET_ALONE_BAD_CREDIT_SEEN),$(RESET_ALONE_BAD_CREDIT_INSIDE))
