# Floorplan, keep-out, pin, layer and scan-chain targets of the placed block,
# and the scan shift simulation through every chain

# An ECO's build checks its final layout against the release's chains.
FLOORPLAN_DEF ?= $(BUILD)/3_place.def
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
FLOORPLAN_CHECK = CHECK_CHAINS=$(SCAN_CHAINS) $(LAYOUT)

.PHONY: check-floorplan check-floorplan-cases scan-shift scan-shift-cut

check-floorplan: $(FLOORPLAN_DEF)
	CHECK_DEF=$(FLOORPLAN_DEF) CHECK_NETLIST=$(BUILD)/1_synth.v $(FLOORPLAN_CHECK) scripts/check_floorplan.tcl

# Every bad case must make its own check fail; the check's name is the second
# word of the case's name. The spare cases edit spare cells, so they run only
# on a level whose settings name them.
FLOORPLAN_CASES = $(filter-out tests/cases/floorplan_spares_%,$(wildcard tests/cases/floorplan_*.sed)) \
    $(if $(shell grep -s '^set spare_cells' $(BLOCK_DIR)/setup.tcl),$(wildcard tests/cases/floorplan_spares_*.sed))

check-floorplan-cases: $(BUILD)/3_place.def
	@mkdir -p $(BUILD)/cases
	@for edit in $(FLOORPLAN_CASES); do \
	    name=$$(basename $$edit .sed); \
	    check=$$(echo $$name | cut -d_ -f2); \
	    def=$(BUILD)/3_place.def; \
	    netlist=$(BUILD)/1_synth.v; \
	    block=$(BLOCK_DIR); \
	    case $$name in \
	    *.def) def=$(BUILD)/cases/$$name; sed -f $$edit $(BUILD)/3_place.def > $$def ;; \
	    *.netlist) netlist=$(BUILD)/cases/$$name.v; sed -f $$edit $(BUILD)/1_synth.v > $$netlist ;; \
	    *.setup) block=$(BUILD)/cases/$$name; mkdir -p $$block; sed -f $$edit $(BLOCK_DIR)/setup.tcl > $$block/setup.tcl ;; \
	    esac; \
	    if CHECK_DEF=$$def CHECK_NETLIST=$$netlist BLOCK_DIR=$$block $(FLOORPLAN_CHECK) scripts/check_floorplan.tcl > $(BUILD)/cases/$$name.log 2>&1; then \
	        echo "$$name: the check passed a bad input"; exit 1; \
	    fi; \
	    grep "^FAIL $$check " $(BUILD)/cases/$$name.log || { echo "$$name: $$check did not fail"; exit 1; }; \
	done

SCAN_SIM_DIR = $(BUILD)/scan_shift
SCAN_MODELS = models/fakeram_256x64.sv models/fakeram7_64x256.sv
SCAN_NETLIST ?= $(BUILD)/3_place.v

scan-shift: $(SCAN_NETLIST)
	tclsh scripts/scan_shift_sim.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) \
	    $(PLATFORM_DIR)/verilog/stdcell $(SCAN_SIM_DIR) $(SCAN_MODELS)
	$(SIMULATE) -f $(SCAN_SIM_DIR)/scan_shift.f > $(SCAN_SIM_DIR)/scan_shift.log 2>&1; \
	    status=$$?; tail -3 $(SCAN_SIM_DIR)/scan_shift.log; exit $$status

# a netlist with one scan input cut must fail
scan-shift-cut: $(BUILD)/3_place.v
	sed -f tests/cases/scan_chain_cut.sed $(BUILD)/3_place.v > $(BUILD)/3_place_cut.v
	tclsh scripts/scan_shift_sim.tcl $(BUILD)/3_place_cut.v $(BUILD)/reports/scan_chains.txt \
	    $(PLATFORM_DIR)/verilog/stdcell $(SCAN_SIM_DIR)_cut $(SCAN_MODELS)
	if $(SIMULATE) -f $(SCAN_SIM_DIR)_cut/scan_shift.f > $(SCAN_SIM_DIR)_cut/scan_shift.log 2>&1; then \
	    echo "a cut chain passed"; exit 1; fi; grep "failed" $(SCAN_SIM_DIR)_cut/scan_shift.log
