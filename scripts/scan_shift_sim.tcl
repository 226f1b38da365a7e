#!/usr/bin/env tclsh
# Scan shift testbench for a stitched netlist
#
# usage: tclsh scripts/scan_shift_sim.tcl NETLIST CHAIN_LIST CELL_MODEL_DIR OUT_DIR [MACRO_MODEL ...]
# The simulator then runs OUT_DIR/scan_shift.f, and exits non-zero on a failed chain.

if {[llength $argv] < 4} {
  puts stderr "usage: scan_shift_sim.tcl NETLIST CHAIN_LIST CELL_MODEL_DIR OUT_DIR \[MACRO_MODEL ...\]"
  exit 2
}
lassign $argv netlist chain_list model_dir out_dir
set macro_models [lrange $argv 4 end]
file mkdir $out_dir
set out_dir [file normalize $out_dir]

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Netlist
# The kit's simulation models exist only for the RVT cells, so every flavour
# maps onto them. The function is the same for all three. Taps, fillers and
# other cells without pins are left out.
set text [read_text $netlist]
if {![regexp {(?n)^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $text -> top]} {
  puts stderr "scan_shift_sim: no module in $netlist"
  exit 1
}
regsub -all {(_ASAP7_75t)_(L|SL)\M} $text {\1_R} text
regsub -all -line {^\s*[A-Za-z_]\S*\s+\S+\s*\(\s*\)\s*;\s*\n} $text {} text
write_text $out_dir/netlist.v "`timescale 1ns/1ps\n$text"

# Ports of the top
set ports {}
set header_end [string first ";" $text [string first "module $top" $text]]
set body_end [string first "endmodule" $text]
foreach {whole direction range name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} \
    [string range $text $header_end $body_end]] {
  lappend ports [list $direction $range $name]
}
if {[llength $ports] == 0} {
  puts stderr "scan_shift_sim: no port declarations in $netlist"
  exit 1
}
set chains 0
foreach port $ports {
  lassign $port direction range name
  if {$name eq "scan_in"} {
    if {![regexp {\[(\d+):0\]} $range -> high]} {
      puts stderr "scan_shift_sim: scan_in has no range"
      exit 1
    }
    set chains [expr {$high + 1}]
  }
}
foreach name {scan_in scan_out scan_clk scan_en test_mode} {
  if {[lsearch -index 2 $ports $name] < 0} {
    puts stderr "scan_shift_sim: $top has no port $name"
    exit 1
  }
}

# Chain list
set lengths {}
set inverting {}
set rows 0
foreach line [split [read_text $chain_list] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(yes|no)\s+\S+\s+\S+\s*$} $line -> chain domain length inverts]} {
    puts stderr "scan_shift_sim: unreadable line in $chain_list: $line"
    exit 1
  }
  if {$chain != $rows} {
    puts stderr "scan_shift_sim: chain $chain out of order in $chain_list"
    exit 1
  }
  if {($length % 2 == 1) != ($inverts eq "yes")} {
    puts stderr "scan_shift_sim: chain $chain of length $length is listed with inverting $inverts"
    exit 1
  }
  lappend lengths $length
  lappend inverting [expr {$inverts eq "yes"}]
  incr rows
}
if {$rows != $chains} {
  puts stderr "scan_shift_sim: $chain_list lists $rows chains, the netlist has $chains scan ports"
  exit 1
}

# Flop delay
# Every flop's output changes 50 ps after its clock, so that a chain shifts
# correctly whatever order the simulator settles the unbuffered clock paths in.
set cell_types [lsort -unique [regexp -all -inline {SDFHx\d+_ASAP7_75t_R} $text]]
set sdf "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"$top\")\n (TIMESCALE 1ns)\n"
foreach cell $cell_types {
  append sdf " (CELL (CELLTYPE \"$cell\") (INSTANCE *)\n"
  append sdf "  (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN (0.05) (0.05)))))\n"
}
append sdf ")\n"
write_text $out_dir/scan_shift.sdf $sdf

# Testbench
set declarations ""
foreach port $ports {
  lassign $port direction range name
  if {$direction eq "input"} {
    append declarations "  logic $range $name = '0;\n"
  } else {
    append declarations "  wire $range $name;\n"
  }
}
set margin 64
set cycles [expr {[tcl::mathfunc::max {*}$lengths] + $margin}]
set length_values [join $lengths ", "]
set inverting_values [join $inverting ", "]

write_text $out_dir/tb_scan_shift.sv [subst -nocommands {`timescale 1ns/1ps
module tb_scan_shift;

$declarations
  $top dut (.*);

  localparam int CHAINS = $chains;
  localparam int CYCLES = $cycles;
  localparam int LENGTH [CHAINS] = '{$length_values};
  localparam bit INVERTING [CHAINS] = '{$inverting_values};

  function automatic bit pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = (cycle + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 15);
    return mixed[11];
  endfunction

  int compared [CHAINS];
  int errors [CHAINS];
  int failed_chains;

  initial begin
    \$sdf_annotate("$out_dir/scan_shift.sdf", dut);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #5 scan_clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - LENGTH[chain] + 1) ^ INVERTING[chain])) begin
            if (errors[chain] == 0) begin
              \$display("scan shift: chain %0d wrong at cycle %0d: %b", chain, cycle, scan_out[chain]);
            end
            errors[chain]++;
          end
        end
      end
      #1;
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      \$display("scan shift: chain %0d length %0d, %0d bits compared, %0d wrong",
               chain, LENGTH[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < $margin) begin
        failed_chains++;
      end
    end
    \$display("%0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    if (failed_chains != 0) begin
      \$error("scan shift: %0d chains failed", failed_chains);
    end
    \$finish;
  end

endmodule
}]

# File list
set cell_models [lsort [glob -nocomplain -directory $model_dir asap7sc7p5t_*.v]]
if {[llength $cell_models] == 0} {
  puts stderr "scan_shift_sim: no cell models in $model_dir"
  exit 1
}
set list ""
foreach model $cell_models {
  append list "-v [file normalize $model]\n"
}
foreach model $macro_models {
  append list "-v [file normalize $model]\n"
}
append list "$out_dir/netlist.v\n$out_dir/tb_scan_shift.sv\n"
write_text $out_dir/scan_shift.f $list

puts "scan_shift_sim: $chains chains, $cycles shift cycles, files in $out_dir"
