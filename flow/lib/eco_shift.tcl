# ECO stage, first round: hold in scan shift at the fast corner
# The flow's other repairs time the functional constraints only. In shift
# every port is timed against scan_clk at the mean arrival of all registers,
# so an input into a register below a divider gate has less hold there than
# in its own mode, and chain hops between gated and free branches are timed
# nowhere else. The round loads the fast corner alone, since with both corners
# loaded the sinks below the divider gates take slow-corner latency at the
# fast corner as well.
source $::env(BLOCK_DIR)/setup.tcl
set build $::env(BUILD)
set reports $build/reports
read_db $build/5_route.odb
foreach lib $::env(LIB_CELLS) {
    read_liberty [string map {_SS_ _FF_} $lib]
}
foreach lib $::env(LIB_MACROS) {
    read_liberty $lib
}
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]

set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -min

source $::env(FLOW_LIB)/eco_route.tcl
set before [cell_places]

# repair
# Some of these inputs also start tight functional paths (rst_cfg_n into the
# cfg registers' transfer logic), which only the functional round after this
# one sees. Plain buffers are used rather than the delay cells, whose delay at
# SS is about three times that at FF, and the margin is small.
set shift_hold_margin 2
global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin
legalize_new_cells $before
reroute_touched_nets $before
global_route -end_incremental
detailed_route -output_drc $reports/eco_shift_drc.rpt
check_antennas -report_file $reports/eco_shift_antenna.rpt
check_wiring

write_db $build/5_eco_shift.odb

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_worst_slack -min
