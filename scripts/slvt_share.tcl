#!/usr/bin/env tclsh
# Share of SLVT standard cells in a placed DEF or a flat netlist
#
# usage: tclsh scripts/slvt_share.tcl DESIGN.def|DESIGN.v CELL_LEF ...

set share_limit 32.0

if {[llength $argv] < 2} {
  puts stderr "usage: slvt_share.tcl DESIGN.def|DESIGN.v CELL_LEF ..."
  exit 2
}
set design [lindex $argv 0]
set lefs [lrange $argv 1 end]

proc fail {message} {
  puts "FAIL slvt_share  $message"
  exit 1
}

# cell sizes from the kit's cell LEFs
set area_of [dict create]
foreach lef $lefs {
  if {[catch {open $lef r} channel]} {
    fail "cannot read $lef"
  }
  set master ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set master $name
    } elseif {$master ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set area_of $master [expr {$width * $height}]
      set master ""
    }
  }
  close $channel
}
if {[dict size $area_of] == 0} {
  fail "no cell sizes in $lefs"
}

# instances of the design
# A DEF gives its components, a netlist its cell instances. Modules that the
# netlist defines itself are hierarchy and are skipped.
if {[catch {open $design r} channel]} {
  fail "cannot read $design"
}
set masters {}
set modules [dict create]
set unknown [dict create]
if {[string match *.def $design]} {
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
      set inside 1
    } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    }
  }
  if {!$inside} {
    close $channel
    fail "no COMPONENTS section in $design"
  }
} else {
  set keywords {module macromodule primitive input output inout wire reg assign supply0 supply1 tri}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
      dict set modules $name 1
    } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]
              && $master ni $keywords} {
      lappend masters $master
    }
  }
}
close $channel

# count standard cells by threshold voltage
set counted 0
set slvt 0
set counted_area 0.0
set slvt_area 0.0
set skipped 0
set macros 0
foreach master $masters {
  if {[dict exists $modules $master]} {
    continue
  }
  if {![dict exists $area_of $master]} {
    if {[string match fakeram* $master]} {
      incr macros
    } else {
      dict incr unknown $master
    }
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    incr skipped
    continue
  }
  set area [dict get $area_of $master]
  incr counted
  set counted_area [expr {$counted_area + $area}]
  if {[string match *_SL $master]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}

if {[dict size $unknown] > 0} {
  fail "[dict size $unknown] masters without a cell LEF, such as [lindex [dict keys $unknown] 0]"
}
if {$counted == 0} {
  fail "no standard cells in $design"
}

set share [expr {100.0 * $slvt / $counted}]
set area_share [expr {100.0 * $slvt_area / $counted_area}]
puts [format "INFO slvt_share  %d standard cells counted, %d fill, tap and decap cells and %d macros left out" \
  $counted $skipped $macros]
puts [format "INFO slvt_area   %.1f of %.1f um2 SLVT, %.2f%% of the area" $slvt_area $counted_area $area_share]
set detail [format "%d of %d cells SLVT, %.2f%% (limit %.0f%%)" $slvt $counted $share $share_limit]
if {$share > $share_limit} {
  puts "FAIL slvt_share  $detail"
  exit 1
}
puts "PASS slvt_share  $detail"
