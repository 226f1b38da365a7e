# Floorplan stage
source $::env(BLOCK_DIR)/setup.tcl
read_lef $::env(LEF_TECH)
foreach lef [concat $::env(LEF_CELLS) $::env(LEF_MACROS)] {
    read_lef $lef
}
source $::env(FLOW_LIB)/libraries.tcl
read_verilog $build/1_synth.v
link_design $top

source $::env(BLOCK_DIR)/floorplan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops
set scan_swap $::env(FLOW_LIB)/scan_swap.tcl
if {[file exists $scan_swap]} {
    source $scan_swap
}
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
