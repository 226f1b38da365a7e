# Routing stage
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(BUILD)/4_cts.odb
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# global route
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners global_route_repaired

# detailed route
detailed_route -output_drc $reports/route_drc.rpt
repair_routed_timing -rounds 3 -hold_margin 2 -extract_args [list -ext_model_file $extraction_rules]
check_antennas -report_file $reports/antenna.rpt
check_wiring

write_db $build/5_route.odb
write_def $build/5_route.def

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage route
report_corners route
