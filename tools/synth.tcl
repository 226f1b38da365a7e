# Synthesis with gatesyn: gatesyn tools/synth.tcl, with the settings from make's environment
source $::env(BLOCK_DIR)/setup.tcl
set out $::env(SYNTH_DIR)
set build $::env(BUILD)
file mkdir $out $build/reports
set_thread_count $::env(THREADS)

# libraries
# The first Liberty sets the units (ps, fF), so the macros' views come last.
foreach lib $::env(LIB_CELLS) {
    read_liberty $lib
}
foreach lib $::env(LIB_MACROS) {
    read_liberty $lib
}
read_lef $::env(LEF_TECH)
foreach lef [concat $::env(LEF_CELLS) $::env(LEF_MACROS)] {
    read_lef $lef
}
set_dont_use $dont_use_cells

# sources
read_rtl -top $top -parameter NPAIRS=$npairs {*}$::env(RTL)
foreach unit $units {
    set_keep_hierarchy ${unit}*
}

# registers
# Registers keep their names and polarity for the checks that pair them.
# Clock gates come from the RTL's own wrappers, because eqcheck left the whole
# block undecided once synthesis had inferred gates of its own, unless the
# block settings ask for inferred gates below.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir $::env(SIGNOFF_HELPERS) $::env(SDC_FUNC)

# Where the block settings ask for them, clock gates are also inferred, placed
# by a run of the workload and weighted for power.
if {[info exists clock_gating_cells]} {
    set_clock_gating -except $clock_gating_except -cells $clock_gating_cells -min_bits $clock_gating_min_bits
    read_activity -scope $activity_scope $::env(SYNTH_ACTIVITY)
    synthesize -stages $out/stages -power $power_weight
} else {
    synthesize -stages $out/stages
}
write_hints $out/hints

# netlist and reports
write_netlist -flat -paths $build/1_synth.v
report_results > $build/reports/synth_results.txt
report_cell_usage > $build/reports/synth_cells.txt
report_estimate -path_count 4 > $build/reports/synth_estimate.txt
report_checks -path_count 20 > $build/reports/synth_paths.txt
