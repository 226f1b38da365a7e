# Failing setup and hold endpoints of a routed layout, counted by class
# Runs in openroad with CHECK_CORNER (SS or FF), CHECK_DEF, CHECK_SPEF and
# CHECK_SDC set beside the Makefile's exports, and writes the class table and
# the worst path of each class to CHECK_REPORTS.

set ::failed 0
set ::classes 0

proc give_up {message} {
  puts "FAIL inputs $message"
  exit 1
}

foreach name {CHECK_CORNER CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
if {$corner ni {SS FF}} {
  give_up "CHECK_CORNER must be SS or FF"
}
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
  if {![file readable $::env($name)]} {
    give_up "$::env($name) is missing"
  }
}
set reports $::env(CHECK_REPORTS)
file mkdir $reports

# views of one corner
# The SRAM macros have one Liberty view, which serves both corners.
if {[catch {
  read_lef $::env(LEF_TECH)
  foreach lef [concat $::env(LEF_CELLS) $::env(LEF_MACROS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_CELLS) {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
  foreach lib $::env(LIB_MACROS) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
} message]} {
  give_up "reading the layout: $message"
}

# classes
# A path is put in the first class that fits: SRAM output, SRAM input, port by
# interface, crossing between two clocks, or register to register by the unit
# of its endpoint.
proc interface {port} {
  foreach {pattern name} {mesh_* mesh axi_* axi4 cfg_* ahb div_sync divider_sync rst_* reset} {
    if {[string match $pattern $port]} {
      return $name
    }
  }
  return test
}

proc is_sram {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return 0
  }
  return [string match fakeram* [get_name [$inst liberty_cell]]]
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

# Path ends live only until the next search, so the worst path of a class is
# kept as its start and end pins.
proc path_pins {path_end} {
  return [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
}

proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
  if {[$start is_top_level_port]} {
    return "input [interface [get_full_name $start]]"
  }
  if {[$end is_top_level_port]} {
    return "output [interface [get_full_name $end]]"
  }
  if {[is_sram $start]} {
    return "SRAM output"
  }
  if {[is_sram $end]} {
    return "SRAM input"
  }
  if {$start_clock ne $end_clock} {
    return "crossing $start_clock to $end_clock"
  }
  return "register to register [unit_of $end]"
}

set table [open $reports/classes_$corner.txt w]
# The worst-path file is written by two writers, this script and the timer's
# redirect. A channel opened with "w" keeps its own offset and would write
# over what the timer appended (run 13 lost a Startpoint line so), so the
# file is emptied once and each heading is appended by a channel of its own.
set worst_name $reports/worst_by_class_$corner.rpt
close [open $worst_name w]
proc append_line {name line} {
  set channel [open $name a]
  puts $channel $line
  close $channel
}
puts "failing endpoints by class at $corner on $::env(CHECK_DEF) with $::env(CHECK_SDC)"
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0 -sort_by_slack]
  array unset count
  array unset total
  array unset worst
  array unset worst_path
  foreach path_end $ends {
    set class [path_class $path_end]
    set slack [get_property $path_end slack]
    if {![info exists count($class)]} {
      set count($class) 0
      set total($class) 0.0
      set worst($class) $slack
      set worst_path($class) [path_pins $path_end]
    }
    incr count($class)
    set total($class) [expr {$total($class) + $slack}]
    if {$slack < $worst($class)} {
      set worst($class) $slack
      set worst_path($class) [path_pins $path_end]
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $table [format "%-5s %-44s %9s %9s %11s" $check class endpoints worst_ps total_ps]
  foreach class [lsort [array names count]] {
    puts $table [format "%-5s %-44s %9d %9.1f %11.1f" $check $class $count($class) $worst($class) $total($class)]
    incr ::classes
    lassign $worst_path($class) from to
    append_line $worst_name "== $check $class: $count($class) endpoints, worst [format %.1f $worst($class)] ps"
    sta::redirect_file_append_begin $worst_name
    report_checks -path_delay $side -through $to -fields {fanout cap slew}
    sta::redirect_file_end
  }
  puts $table [format "%-5s %-44s %9d" $check "all classes" [llength $ends]]
}
close $table
puts [read [open $reports/classes_$corner.txt]]

# every class needs its worst path read out
set reported [regexp -all {Startpoint:} [read [open $worst_name]]]
if {$reported != $::classes} {
  puts "FAIL report $reported worst paths written for $::classes classes"
  incr ::failed
}
if {$::failed} {
  exit 1
}
puts "timing classes at $corner: written"
