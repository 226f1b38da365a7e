# Clock skew, insertion delay and crossing arrivals of the clock tree at one corner
# Runs in openroad with CHECK_CORNER (SS or FF), CHECK_DEF and, once routed, CHECK_SPEF set beside the Makefile's exports.

set skew_limit 80.0
set crossing_limit 80.0
set insertion_limit {clk_root 350.0 clk_mem 420.0 clk_cfg 420.0}
set expected_groups {{clk_root clk_mem} {clk_mem clk_root} {clk_root clk_cfg} {clk_cfg clk_root}}

set ::failed 0

proc result {name passed detail} {
  if {!$passed} {
    incr ::failed
  }
  puts [format "%s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
}

proc give_up {message} {
  result inputs 0 $message
  exit 1
}

proc ps {value} {
  return [format "%.1f" $value]
}

# inputs
if {![info exists ::env(CHECK_CORNER)] || $::env(CHECK_CORNER) ni {SS FF}} {
  give_up "CHECK_CORNER must be SS or FF"
}
set corner $::env(CHECK_CORNER)
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  give_up "no readable DEF in CHECK_DEF"
}
set spef ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  if {![file readable $spef]} {
    give_up "SPEF $spef is missing"
  }
}
if {[info exists ::env(CHECK_REPORTS)]} {
  set reports $::env(CHECK_REPORTS)
} else {
  set reports $::env(REPORTS_DIR)
}
file mkdir $reports

# views of one corner
# The SRAM macros have one Liberty view, which serves both corners.
if {[catch {
  read_lef $::env(LEF_TECH)
  foreach lef [concat $::env(LEF_CELLS) $::env(LEF_MACROS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_CELLS) {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {![file readable $lib]} {
      error "no Liberty $lib"
    }
    read_liberty $lib
  }
  foreach lib $::env(LIB_MACROS) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
} message]} {
  give_up "reading the database: $message"
}

# constraints and parasitics
# The port delays of the functional constraints follow the built tree, as at
# sign-off, so the tree is declared built before they are read.
set ::clock_tree_built 1
if {[catch {
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ($spef)"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(BLOCK_DIR)/clock.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
} message]} {
  give_up "reading constraints or parasitics: $message"
}
puts "clock report at $corner on $::env(CHECK_DEF), parasitics $parasitics"

# clock domains and crossing groups
# Every clock of the functional constraints that reaches registers is a
# domain, and every ordered pair of domains is a crossing group. The groups
# between clk_root and the divided clocks must have register pairs.
set domains {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    lappend domains [get_name $clock]
  }
}
set other_groups {}
foreach from $domains {
  foreach to $domains {
    if {$from ne $to && [list $from $to] ni $expected_groups} {
      lappend other_groups [list $from $to]
    }
  }
}

# clock nets missing from the SPEF
# A net that the SPEF leaves out is timed without wire, so every driver in the
# clock network must be annotated. Unloaded data nets may be missing.
if {$spef ne ""} {
  set clock_sources [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_sources [get_full_name $source] 1
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1} {
      if {[llength [get_property $pins clocks]] > 0} {
        lappend unannotated $name
      }
    } elseif {[dict exists $clock_sources $name]} {
      lappend unannotated $name
    }
  }
  result parasitics_$corner [expr {[llength $unannotated] == 0}] \
    "[llength $unannotated] clock network drivers without parasitics"
  foreach name [lrange $unannotated 0 9] {
    puts "  $name"
  }
}

# register clock pins by domain
# Every register and SRAM clock pin must carry exactly one of the three
# functional clocks. The arrival is the late rising arrival, derates included.
set domain_of [dict create]
set kind_of [dict create]
set cell_of [dict create]
set arrival_of [dict create]
set instance_of_clock_pin [dict create]
set unclocked {}
set no_arrival {}

proc add_sink {pin kind} {
  set pin_name [get_full_name $pin]
  set instance [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni $::domains} {
    lappend ::unclocked "$pin_name ($clocks)"
    return
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend ::no_arrival $pin_name
    return
  }
  dict set ::domain_of $instance [lindex $clocks 0]
  dict set ::kind_of $instance $kind
  dict set ::arrival_of $instance $arrival
  dict set ::instance_of_clock_pin $pin_name $instance
  if {[lindex $clocks 0] ne "clk_root" || $kind eq "gate"} {
    dict set ::cell_of $instance [get_cells -of_objects $pin]
  }
}

set macros [dict create]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  dict set macros [get_full_name $macro] 1
}
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  if {[dict exists $macros [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]} {
    add_sink $pin macro
  } else {
    add_sink $pin flop
  }
}

# Clock gates count as capture points of crossing paths into their enables,
# but not as registers for skew and insertion.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  add_sink [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] gate
}

result clock_pins [expr {[llength $unclocked] == 0 && [llength $no_arrival] == 0}] \
  "[dict size $domain_of] sinks, [llength $unclocked] without exactly one clock, [llength $no_arrival] without arrival"
foreach pin [lrange [concat $unclocked $no_arrival] 0 9] {
  puts "  $pin"
}

# skew and insertion delay per domain
foreach domain $domains {
  set arrivals {flop {} macro {}}
  dict for {instance clock} $domain_of {
    set kind [dict get $kind_of $instance]
    if {$clock eq $domain && $kind ne "gate"} {
      dict lappend arrivals $kind [dict get $arrival_of $instance]
    }
  }
  set all [concat [dict get $arrivals flop] [dict get $arrivals macro]]
  if {[llength $all] == 0} {
    result skew_${domain}_$corner 0 "no registers on $domain"
    result insertion_${domain}_$corner 0 "no registers on $domain"
    continue
  }
  foreach kind {flop macro} {
    set values [dict get $arrivals $kind]
    if {[llength $values] > 0} {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "INFO %-24s %d %ss, arrival %s to %s ps" ${domain}_$corner [llength $values] $kind [ps $low] [ps $high]]
    }
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set skew [expr {$high - $low}]
  result skew_${domain}_$corner [expr {$skew <= $skew_limit}] "[ps $skew] ps (limit [ps $skew_limit])"
  if {![dict exists $insertion_limit $domain]} {
    result insertion_${domain}_$corner 0 "no insertion limit for $domain"
    continue
  }
  set limit [dict get $insertion_limit $domain]
  result insertion_${domain}_$corner [expr {$high <= $limit}] "[ps $high] ps (limit [ps $limit])"
}

# register pairs across domains
# Captures on the divided clocks are found from their inputs backwards, and
# launches from them forwards, so root to root paths are never traced.
set pairs [dict create]

foreach instance [dict keys $domain_of] {
  set domain [dict get $domain_of $instance]
  if {$domain eq "clk_root"} {
    continue
  }
  set cell [dict get $cell_of $instance]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![dict exists $instance_of_clock_pin [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] > 0} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[dict exists $instance_of_clock_pin $start_name]} {
        set launch [dict get $instance_of_clock_pin $start_name]
        if {[dict get $domain_of $launch] ne $domain && [dict get $kind_of $launch] ne "gate"} {
          dict set pairs [list $launch $instance] 1
        }
      }
    }
  }
  if {[dict get $kind_of $instance] eq "gate"} {
    continue
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] > 0} {
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      set end_name [get_full_name $end]
      set capture [string range $end_name 0 [expr {[string last / $end_name] - 1}]]
      if {[dict exists $domain_of $capture] && [dict get $domain_of $capture] ne $domain
          && ![dict exists $instance_of_clock_pin $end_name]} {
        dict set pairs [list $instance $capture] 1
      }
    }
  }
}

# crossing table
# Wide buses make hundreds of thousands of pairs, so the table gives each
# group's spread in 10 ps bins and its worst pairs by name.
set shown_pairs 20
set rows [dict create]
foreach pair [dict keys $pairs] {
  lassign $pair launch capture
  set group [list [dict get $domain_of $launch] [dict get $domain_of $capture]]
  set launch_arrival [dict get $arrival_of $launch]
  set capture_arrival [dict get $arrival_of $capture]
  set difference [expr {$capture_arrival - $launch_arrival}]
  dict lappend rows $group [list [expr {abs($difference)}] $difference $launch $launch_arrival $capture $capture_arrival]
}

set table_file $reports/crossings_$corner.txt
set table [open $table_file w]
puts $table "Clock arrival difference at crossing registers, corner $corner"
puts $table "Database $::env(CHECK_DEF), parasitics $parasitics"
puts $table "Difference is capture arrival minus launch arrival, late rising arrivals in ps."
puts $table ""
puts $table [format "%-18s %8s %9s %9s  %-6s %s" group pairs worst_ps limit_ps result captures]

foreach group [concat $expected_groups $other_groups] {
  lassign $group from to
  set name "$from>$to"
  if {![dict exists $rows $group]} {
    if {$group in $expected_groups} {
      result crossing_${from}_${to}_$corner 0 "no register pair found"
      puts $table [format "%-18s %8d %9s %9s  %-6s %s" $name 0 - [ps $crossing_limit] FAIL -]
    } else {
      puts $table [format "%-18s %8d %9s %9s  %-6s %s" $name 0 - [ps $crossing_limit] none -]
    }
    continue
  }
  set group_rows [lsort -real -decreasing -index 0 [dict get $rows $group]]
  dict set rows $group $group_rows
  set worst [lindex $group_rows 0 1]
  set kinds [dict create]
  foreach row $group_rows {
    dict incr kinds [dict get $kind_of [lindex $row 4]]
  }
  set captures [join [lmap {kind count} $kinds {string cat $count " " $kind}] ", "]
  set passed [expr {abs($worst) <= $crossing_limit}]
  result crossing_${from}_${to}_$corner $passed \
    "worst [ps $worst] ps over [llength $group_rows] pairs (limit [ps $crossing_limit])"
  puts $table [format "%-18s %8d %9s %9s  %-6s %s" $name [llength $group_rows] [ps $worst] \
    [ps $crossing_limit] [expr {$passed ? "PASS" : "FAIL"}] $captures]
}

foreach group [concat $expected_groups $other_groups] {
  if {![dict exists $rows $group]} {
    continue
  }
  set group_rows [dict get $rows $group]
  puts $table ""
  puts $table "[lindex $group 0] to [lindex $group 1]"
  set bins [dict create]
  foreach row $group_rows {
    dict incr bins [expr {int(floor([lindex $row 1] / 10.0)) * 10}]
  }
  puts $table [format "  %-18s %8s" difference_ps pairs]
  foreach bin [lsort -integer [dict keys $bins]] {
    puts $table [format "  %-18s %8d" "$bin to [expr {$bin + 10}]" [dict get $bins $bin]]
  }
  puts $table ""
  puts $table [format "  %9s %9s %9s  %s" launch_ps capture_ps difference "launch -> capture"]
  foreach row [lrange $group_rows 0 [expr {$shown_pairs - 1}]] {
    lassign $row magnitude difference launch launch_arrival capture capture_arrival
    puts $table [format "  %9s %9s %9s  %s -> %s" [ps $launch_arrival] [ps $capture_arrival] [ps $difference] \
      $launch "$capture ([dict get $kind_of $capture])"]
  }

  # worst pair of each capture instance, so that one wide register does not hide the others
  set seen [dict create]
  puts $table ""
  puts $table [format "  %9s %9s %9s  %s" launch_ps capture_ps difference "worst pair of each capture instance"]
  foreach row $group_rows {
    lassign $row magnitude difference launch launch_arrival capture capture_arrival
    if {[dict exists $seen $capture]} {
      continue
    }
    dict set seen $capture 1
    puts $table [format "  %9s %9s %9s  %s -> %s" [ps $launch_arrival] [ps $capture_arrival] [ps $difference] \
      $launch "$capture ([dict get $kind_of $capture])"]
    if {[dict size $seen] >= $shown_pairs} {
      break
    }
  }
}
close $table
puts "crossing table written to $table_file"

# the same table as data for the crossing document
# Each group gives its pair count, least and most difference and worst
# pair, then the worst pair of each capture instance.
set data_file $reports/crossings_$corner.data
set data [open $data_file w]
puts $data [list corner $corner]
puts $data [list database $::env(CHECK_DEF)]
puts $data [list parasitics $parasitics]
puts $data [list limit $crossing_limit]
foreach group [concat $expected_groups $other_groups] {
  lassign $group from to
  if {![dict exists $rows $group]} {
    puts $data [list group $from $to 0 - - - [expr {$group in $expected_groups ? "FAIL" : "none"}] {}]
    continue
  }
  set group_rows [dict get $rows $group]
  set differences [lmap row $group_rows {lindex $row 1}]
  set worst [lindex $group_rows 0 1]
  set kinds [dict create]
  foreach row $group_rows {
    dict incr kinds [dict get $kind_of [lindex $row 4]]
  }
  puts $data [list group $from $to [llength $group_rows] [ps [tcl::mathfunc::min {*}$differences]] \
    [ps [tcl::mathfunc::max {*}$differences]] [ps $worst] \
    [expr {abs($worst) <= $crossing_limit ? "PASS" : "FAIL"}] $kinds]
  set seen [dict create]
  foreach row $group_rows {
    lassign $row magnitude difference launch launch_arrival capture capture_arrival
    if {[dict exists $seen $capture]} {
      continue
    }
    dict set seen $capture 1
    puts $data [list pair $from $to [ps $launch_arrival] [ps $capture_arrival] [ps $difference] \
      $launch $capture [dict get $kind_of $capture]]
    if {[dict size $seen] >= $shown_pairs} {
      break
    }
  }
}
close $data

puts "clock report at $corner: [expr {$::failed == 0 ? "passed" : "$::failed failed"}]"
exit [expr {$::failed == 0 ? 0 : 1}]
