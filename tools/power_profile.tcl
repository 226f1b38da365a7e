# Workload power of a saved stage at TT, by laypnr's own run of the workload's
# port values through the netlist. Its wires are estimated, so it judges one
# layout against another; only the sign-off command's power check measures.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*]
        if {[llength $found] != 1} {
            error "power profile: [llength $found] TT views of $group $vt"
        }
        read_liberty [lindex $found 0]
    }
}
foreach lib $::env(LIB_MACROS) {
    read_liberty $lib
}
read_db $::env(PROFILE_DB)
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PROFILE_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_power_profile -input_vcd $::env(SYNTH_ACTIVITY) -scope $::env(PROFILE_SCOPE)
report_power
