# Functional ECO on the routed database of a release
# Only the edits' new cells are placed, in free sites beside their loads; no
# cell of the start database moves. Fill is taken out only where a new cell
# lands, and the nets of the new cells are routed again.
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(ECO_START)
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_corners eco_release_start

source $::env(FLOW_LIB)/eco_route.tcl
set before [cell_places]
set block [ord::get_db_block]

# edits
global_route -start_incremental
source $::env(ECO_EDITS)
global_connect

# fill around the new cells
# Fill within a few sites of each new cell is taken out, so that the
# legalizer finds room there. After legalization, every filler that no new
# cell overlaps goes back under its own name and place.
set filler_cells {}
foreach flavour {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set window_x [ord::microns_to_dbu 3.0]
set window_y [ord::microns_to_dbu 0.6]
set removed_fill {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] < 0} {
        continue
    }
    set box [$inst getBBox]
    foreach cell $eco_cells {
        lassign [$cell getLocation] x y
        if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x
            && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
            lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
legalize_new_cells $before

set restored 0
foreach fill $removed_fill {
    lassign $fill name master x y orient
    set master [[ord::get_db] findMaster $master]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set overlaps 0
    foreach cell $eco_cells {
        set box [$cell getBBox]
        if {[$box xMax] > $x && [$box xMin] < $x_max && [$box yMax] > $y && [$box yMin] < $y_max} {
            set overlaps 1
            break
        }
    }
    if {!$overlaps} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
puts "eco: [llength $removed_fill] fillers taken out, $restored put back"

# routing of the touched nets
reroute_touched_nets $before
global_route -end_incremental
detailed_route -output_drc $reports/eco_release_drc.rpt
check_antennas -report_file $reports/eco_release_antenna.rpt
check_wiring

# fill and final database
filler_placement -prefix ECO_FILLER_ $filler_cells
global_connect
check_placement
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_cell $filler_cells] $build/6_final.v

# parasitics and reports
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage final
report_corners final

# the changed cones: every path through a new cell at both corners
foreach corner {slow fast} side {max min} {
    report_checks -corner $corner -path_delay $side -through [get_pins -of_objects [get_cells eco_*] -filter "direction == output"] \
        -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
}
detailed_route -check_only -output_drc $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt
