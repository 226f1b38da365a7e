# Placement stage
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(BUILD)/2_floorplan.odb
source $::env(FLOW_LIB)/libraries.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $::env(SDC_FUNC)
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_LIB)/report.tcl

global_placement -timing_driven -density $placement_density
report_density global_placement

# scan chains
set scan_stitch $::env(FLOW_LIB)/scan_stitch.tcl
if {[file exists $scan_stitch]} {
    source $scan_stitch
    global_placement -incremental -timing_driven -density $placement_density
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement

# Every endpoint and port must be constrained.
with_output_to_variable unconstrained {
    check_setup -verbose
}
write_report place_check_setup.txt $unconstrained
if {[string trim $unconstrained] ne ""} {
    error "check_setup: $unconstrained"
}

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells [list $tap_cell] $build/3_place.v

estimate_parasitics -placement
report_density detailed_placement
report_stage place
