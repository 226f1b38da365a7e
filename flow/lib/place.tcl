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

# spare cells, after the chains so that none joins one
if {[info exists spare_cells]} {
    source $::env(FLOW_LIB)/spares.tcl
}

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports

# input buffers at their pins
# Timing-driven placement leaves some inputs with one buffer of its own as
# their only load, far from the pin, and buffer_ports passes those over, as it
# does inputs under case analysis. Such a pin net carried up to 26 fF, which
# the timing model lumps onto the pin, so it missed the block's own setup and
# hold at the port by up to 19 ps. Every data input therefore gets one buffer
# beside its pin, and its pin net is kept from later repair.
set port_buffer_cell BUFx3_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set inserted 0
set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in $clock_sources || [llength [$net getITerms]] == 0} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu)}]
    set loads [$net getITerms]
    set first [[lindex $loads 0] getInst]
    if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
        if {[$first getLocation] ne [list $x $y]} {
            $first setLocation $x $y
            incr moved
        }
    } else {
        insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_input_buffer_$inserted -net_name port_input_net_$inserted
        incr inserted
    }
    [$bterm getNet] setDoNotTouch 1
}
puts "input pins: $moved buffers moved to their pins, $inserted inserted"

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
