# Timing model of one mode at one corner, and the corner's parasitics
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(BUILD)/6_final.odb
set mode $::env(VIEW_MODE)
set corner [string tolower $::env(VIEW_CORNER)]
set views $::env(VIEWS_DIR)

# One corner a session, so that no view takes delays of another corner.
foreach lib $::env(LIB_CELLS) {
    read_liberty [string map [list _SS_ _$::env(VIEW_CORNER)_] $lib]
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

# parasitics
# The kit has one set of extraction rules, so both corners get the same
# wires. The functional session of a corner writes them and the shift
# session reads them back.
set spef $views/$top.$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

write_timing_model -library_name ${top}_${mode}_$corner $views/${top}_${mode}_$corner.lib
