# ECO stage, second round: named fixes and repair in the functional mode
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(BUILD)/5_eco_shift.odb
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(BLOCK_DIR)/eco.tcl

set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_corners eco_start

source $::env(FLOW_LIB)/eco_route.tcl
set before [cell_places]

# edits and repair
global_route -start_incremental
unset_dont_use [get_lib_cells $eco_delay_cell]
foreach pin $eco_hold_pins {
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
}
# A block may name input ports whose pin buffer takes another cell, and a
# slew margin for the electrical repair.
if {[info exists eco_port_buffer_cells]} {
    foreach {port master} $eco_port_buffer_cells {
        set loads [[[ord::get_db_block] findBTerm $port] getNet]
        set loads [$loads getITerms]
        if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            error "eco: port $port does not drive one buffer"
        }
        set buffer [[lindex $loads 0] getInst]
        replace_cell [get_cells [$buffer getName]] $master
        puts "eco: pin buffer [$buffer getName] of $port is now $master"
    }
}
# A block may name cells that take another master of the same function.
if {[info exists eco_cell_masters]} {
    foreach {pattern master} $eco_cell_masters {
        set cells [get_cells $pattern]
        if {[llength $cells] == 0} {
            error "eco: no cell matches $pattern"
        }
        foreach cell $cells {
            replace_cell $cell $master
        }
        puts "eco: [llength $cells] cells of $pattern are now $master"
    }
}
# Ports under case analysis carry constants, whose nets the timer gives no
# slew, so a block may free them for the electrical repair alone.
if {[info exists eco_electrical_free_ports]} {
    unset_case_analysis [get_ports $eco_electrical_free_ports]
}
if {[info exists eco_slew_margin]} {
    repair_design -slew_margin $eco_slew_margin
} else {
    repair_design
}
if {[info exists eco_electrical_free_ports]} {
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}
repair_timing -setup -setup_margin $eco_setup_margin -few_cells
repair_timing -hold -hold_margin $eco_hold_margin
# A block may give the setup slack beyond a margin to power, by slower
# flavours of the same footprint, which need no new wires.
if {[info exists eco_vt_margin]} {
    source $::env(FLOW_LIB)/vt_recover.tcl
}
# A block may repair slew once more after these, since a delay cell of the
# hold repair can be left driving a long net.
if {[info exists eco_slew_after_hold]} {
    repair_design -slew_margin $eco_slew_margin
}

legalize_new_cells $before
reroute_touched_nets $before
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antenna.rpt
check_wiring

write_db $build/5_eco.odb
write_def $build/5_eco.def

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage eco
report_corners eco
