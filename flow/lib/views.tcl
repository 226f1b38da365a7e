# Hand-off views of one corner: timing model and parasitics, and at the slow corner the abstract
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(BUILD)/6_final.odb
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# One corner a session, so that no view takes delays of another corner.
foreach lib $::env(LIB_CELLS) {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $::env(LIB_MACROS) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The model's constraints leave out the driving cell, which the model would
# otherwise count into every arc of the ports.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$top.[string tolower $corner].spef
read_spef $views/$top.[string tolower $corner].spef
write_timing_model -library_name ${top}_[string tolower $corner] $views/$top.[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
