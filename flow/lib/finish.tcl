# Finishing stage
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(BUILD)/5_eco.odb
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/report.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# fill
# Every row is filled, because the rule deck counts an n-well without a
# filler or tap beside it as open. Decap cells stay out, since their metal
# can break spacing to wires that are already routed. Each threshold flavour
# gets its own fillers, so that the implant layers stay continuous.
set filler_cells {}
foreach flavour {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
check_placement

# final database, layout and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $build/6_final.v

# parasitics and last reports
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage final
report_corners final
detailed_route -check_only -output_drc $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt
