# Tool commands: synthesis (gatesyn), layout (laypnr), simulation (poppy),
# equivalence (eqcheck). The top Makefile names only the variables below.

SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_TOOL_FILES = tools/synth.tcl

LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

SIMULATE = poppy sim

# simulator arguments: library file, macro definition, top parameter, top
# module and value dump
SIM_LIBRARY = -v
SIM_DEFINE = -D
SIM_PARAMETER = -G
SIM_TOP = --top
SIM_DUMP = -vcd

# equivalence of the last netlist of the flow with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below.
EQUIV_DIR = $(BUILD)/eqcheck
EQUIV_NETLIST = $(BUILD)/3_place.v
export EQUIV_BUDGET_S = 3600

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) $(BUILD)/1_synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) -G NPAIRS=$(NPAIRS) --threads $(THREADS) \
	    $(foreach lib,$(LIB_CELLS) $(LIB_MACROS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
	    -o $(EQUIV_DIR)/in/reference.v $(RTL) > $(EQUIV_DIR)/reference.log 2>&1
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	tclsh tools/eqcheck_prepare.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)
	cd $$(readlink -f $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status

# Workload power of a saved stage at TT, by laypnr's own run of the workload
# dump (SYNTH_ACTIVITY) through the netlist, for example
# make lp-run-power-profile PROFILE_STAGE=4_cts
PROFILE_STAGE ?= 4_cts
PROFILE_SCOPE ?= adrift_rec_tb/dut

.PHONY: power-profile
power-profile: $(BUILD)/$(PROFILE_STAGE).odb
	@test -n "$(SYNTH_ACTIVITY)"
	PROFILE_DB=$< PROFILE_SCOPE=$(PROFILE_SCOPE) \
	    PROFILE_PROPAGATED=$(if $(filter 2_% 3_%,$(PROFILE_STAGE)),0,1) \
	    $(LAYOUT) -log $(BUILD)/logs/power_profile_$(PROFILE_STAGE).log tools/power_profile.tcl > /dev/null \
	    || { tail -20 $(BUILD)/logs/power_profile_$(PROFILE_STAGE).log; exit 1; }
	grep -A 9 '^Group' $(BUILD)/logs/power_profile_$(PROFILE_STAGE).log
