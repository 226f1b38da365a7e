# ECO stage on the routed database
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(BUILD)/5_route.odb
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

# cells as they stand
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}
set before [cell_places]

# edits and repair
global_route -start_incremental
unset_dont_use [get_lib_cells $eco_delay_cell]
foreach pin $eco_hold_pins {
    insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -few_cells
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells may move, so the cells that stand are locked
# while the rows are legalized.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a new, resized or moved cell are routed again.
set after [cell_places]
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antenna.rpt
check_wiring

write_db $build/5_eco.odb
write_def $build/5_eco.def

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_stage eco
report_corners eco
