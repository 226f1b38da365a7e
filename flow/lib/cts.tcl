# Clock tree stage
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(BUILD)/3_place.odb
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $::env(SDC_FUNC)
source $::env(BLOCK_DIR)/clock.tcl

# tree
source $::env(BLOCK_DIR)/clock_tree.tcl
clock_tree_synthesis -max_skew $clock_max_skew
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
set_dont_use $clock_buffers

# Port budgets count from the built tree, so the constraints are read again
# once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_dont_use $crossing_gate_buffer
balance_crossing_gates $crossing_gate_budget $crossing_gate_buffer
set_dont_use $crossing_gate_buffer
# A block may move chosen registers later within its skew limit.
if {[info exists useful_skew]} {
    unset_dont_use $useful_skew_buffer
    delay_register_clocks $useful_skew $useful_skew_buffer $useful_skew_budget
    set_dont_use $useful_skew_buffer
}
report_corners cts_tree

# repair
# Hold repair may use the kit's delay cells, which synthesis leaves out.
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set setup_margin 10
set hold_margin 5
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

write_db $build/4_cts.odb
write_def $build/4_cts.def

estimate_parasitics -placement
report_density cts
report_stage cts
report_corners cts
