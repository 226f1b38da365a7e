# Inputs and job of the equivalence check: tclsh tools/eqcheck_prepare.tcl NETLIST FOLDER
lassign $argv netlist folder

# The scan outputs become plain wires in a copy of the netlist, as the
# reference has none.
set in [open $netlist]
set text [read $in]
close $in
regsub {,\s*scan_out\s*\)} $text ")" text
regsub {,\s*scan_out\s*,} $text "," text
regsub {output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
set out [open $folder/in/netlist.v w]
puts -nonewline $out $text
close $out

# An x in the reference lets the netlist take any value there, as synthesis did.
set in [open $folder/in/findings.txt]
set findings [read $in]
close $in
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings]} {
    set golden_x dont_care
}

# job
set resets [lmap port $::env(RESETS) {format "%s: 0" $port}]
set libraries [lmap lib [concat $::env(LIB_CELLS) $::env(LIB_MACROS)] {format "'%s'" $lib}]
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: $::env(TOP)"
puts $job "verilog_design2_top: $::env(TOP)"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "reset: {[join $resets {, }]}"
puts $job "reset_cycles: 16"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_root, scan_clk\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/hints'\]"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET_S)"
puts $job "threads: $::env(THREADS)"
puts $job "report_json: report.json"

# keys that the synthesis hints ask for
set in [open $folder/in/hints/hints.lec]
foreach line [split [read $in] \n] {
    if {[regexp {^# the job needs (\S+: .*)$} $line -> key]} {
        puts $job $key
    }
}
close $in
close $job
