# Stitch the scan chains by location, one clock domain per chain

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Register that drives a pin through buffers and inverters, or ""
proc source_register {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Take away buffers and ties that only drove a disconnected net
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [net_loads $net] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      set upstream "NULL"
    } elseif {[is_buffer $inst]} {
      set upstream [[$inst findITerm A] getNet]
    } else {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Whether a net reaches a port, directly or through buffers and inverters
proc reaches_port {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_buffer $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [reaches_port [$output getNet] [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# How poor a register is as a chain's last
# A port register is held near its port only by its buffered output, so the
# scan_out wire, which runs to the south edge, would pull it away. One such end
# took an AXI data register 140 um from the east edge, and spread its clock
# gate's registers so far that the gate sat 116 ps ahead of them in the tree.
proc end_rank {inst clock domain_of} {
  set source [source_register [$inst findITerm D]]
  if {$source ne "" && [dict get $domain_of [$source getName]] ne $clock} {
    return 2
  }
  if {[reaches_port [[$inst findITerm QN] getNet] 0] || [behind_gate $inst]} {
    return 1
  }
  return 0
}

# Whether a register is clocked through a clock gate
# A chain's first and last registers become port registers, which sign-off
# holds to 5% of the period around the mean clock arrival, and a gated
# register can sit 40 to 80 ps late once the flow delays its gate for a
# crossing.
proc behind_gate {inst} {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    return 0
  }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}


# The stitch runs inside a proc, so that its variables stay out of the flow's.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  set max_length 400
  if {[info exists ::env(SCAN_MAX_CHAIN_LENGTH)]} {
    set max_length $::env(SCAN_MAX_CHAIN_LENGTH)
  }
  if {[info exists ::env(SCAN_CHAIN_LIST)]} {
    set chain_list $::env(SCAN_CHAIN_LIST)
  } elseif {[info exists ::env(BUILD)]} {
    set chain_list $::env(BUILD)/reports/scan_chains.txt
  } else {
    error "scan stitch: set SCAN_CHAIN_LIST or BUILD for the chain list"
  }

  # Scan flops
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "scan stitch: no scan flops; the swap has not run"
  }

  # Clock domain of every flop
  # The divided clocks are generated on their gates' outputs, so a register that
  # clk_mem or clk_cfg reaches belongs to that clock even where clk_root is traced
  # through the gate as well.
  set domains {clk_root clk_mem clk_cfg}
  set domain_of [dict create]
  foreach clock $domains {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "scan stitch: the constraints define no clock $clock"
    }
    foreach register [all_registers -cells -clock [get_clocks $clock]] {
      dict set domain_of [[sta::sta_to_db_inst $register] getName] $clock
    }
  }
  set members [dict create]
  foreach clock $domains {
    dict set members $clock {}
  }
  set unclocked {}
  foreach inst $flops {
    set name [$inst getName]
    if {![dict exists $domain_of $name]} {
      lappend unclocked $name
      continue
    }
    dict lappend members [dict get $domain_of $name] $inst
  }
  if {[llength $unclocked] > 0} {
    error "scan stitch: [llength $unclocked] scan flops on none of $domains, such as [lindex $unclocked 0]"
  }

  # Chain ports
  set ports 0
  while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
    if {[$block findBTerm "scan_out\[$ports\]"] eq "NULL"} {
      error "scan stitch: scan_in\[$ports\] has no scan_out\[$ports\]"
    }
    incr ports
  }
  if {$ports == 0} {
    error "scan stitch: the design has no scan_in ports"
  }

  # Chains per domain
  # Each domain first gets the fewest chains that keep its length limit, and every
  # chain left over goes to the domain with the longest chains.
  set chain_count [dict create]
  set needed 0
  foreach clock $domains {
    set size [llength [dict get $members $clock]]
    set count [expr {($size + $max_length - 1) / $max_length}]
    dict set chain_count $clock $count
    incr needed $count
  }
  if {$needed > $ports} {
    set sizes [join [lmap clock $domains {expr {"$clock [llength [dict get $members $clock]]"}}] ", "]
    error "scan stitch: $sizes flops need $needed chains of at most $max_length, and the design has $ports"
  }
  for {set spare [expr {$ports - $needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    foreach clock $domains {
      set size [llength [dict get $members $clock]]
      set count [dict get $chain_count $clock]
      if {$count == 0 || $count >= $size} {
        continue
      }
      set length [expr {($size + $count - 1) / $count}]
      if {$length > $longest_length} {
        set longest $clock
        set longest_length $length
      }
    }
    if {$longest eq ""} {
      error "scan stitch: [llength $flops] flops cannot fill $ports chains"
    }
    dict incr chain_count $longest
  }

  # Order by location
  # Flops are sorted in bands of whole rows, left to right and back again. The band
  # height follows the flops' spacing, so that a step inside a band is about as long
  # as a step to the next band.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set chains {}
  foreach clock $domains {
    set group [dict get $members $clock]
    set size [llength $group]
    if {$size == 0} {
      continue
    }
    set points {}
    foreach inst $group {
      set box [$inst getBBox]
      lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set x_values [lmap point $points {lindex $point 1}]
    set y_values [lmap point $points {lindex $point 2}]
    set x_min [tcl::mathfunc::min {*}$x_values]
    set y_min [tcl::mathfunc::min {*}$y_values]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$x_values] - $x_min)) * max(1.0, ([tcl::mathfunc::max {*}$y_values] - $y_min))}]
    set band_rows [expr {max(1, round(sqrt(2.0 * $area / $size) / $row_height))}]
    set band_height [expr {$band_rows * $row_height}]
    set keyed {}
    foreach point $points {
      lassign $point inst x y
      set band [expr {int(($y - $y_min) / $band_height)}]
      set along [expr {$band % 2 == 0 ? $x - $x_min : -($x - $x_min)}]
      lappend keyed [list $band $along $inst]
    }
    set ordered [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}]

    set count [dict get $chain_count $clock]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
      set length [expr {$size / $count + ($index < $size % $count ? 1 : 0)}]
      lappend chains [list $clock [lrange $ordered $start [expr {$start + $length - 1}]]]
      incr start $length
    }
  }

  # Chain ends
  # A chain should not end on a register fed straight from another domain, as a
  # synchronizer's first stage would be, nor on one that drives a port. The last
  # register is swapped for the nearest better one.
  set moved_ends 0
  set moved_starts 0
  set crossing_ends 0
  set stitched {}
  foreach chain $chains {
    lassign $chain clock order
    set pick [expr {[llength $order] - 1}]
    set best [end_rank [lindex $order $pick] $clock $domain_of]
    for {set index $pick} {$index >= 0 && $best > 0} {incr index -1} {
      set rank [end_rank [lindex $order $index] $clock $domain_of]
      if {$rank < $best} {
        set pick $index
        set best $rank
      }
    }
    if {$pick != [llength $order] - 1} {
      incr moved_ends
      set order [concat [lreplace $order $pick $pick] [list [lindex $order $pick]]]
    }
    if {$best == 2} {
      incr crossing_ends
    }
    if {[behind_gate [lindex $order 0]]} {
      for {set index 1} {$index < [llength $order] - 1} {incr index} {
        if {![behind_gate [lindex $order $index]]} {
          set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
          incr moved_starts
          break
        }
      }
    }
    lappend stitched [list $clock $order]
  }

  # Wiring
  set chain_index 0
  set report {}
  foreach chain $stitched {
    lassign $chain clock order
    set input_port [$block findBTerm "scan_in\[$chain_index\]"]
    set output_port [$block findBTerm "scan_out\[$chain_index\]"]

    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
      $input_port connect $previous
    } elseif {[net_loads $previous] > 1} {
      error "scan stitch: scan_in\[$chain_index\] already drives logic"
    }

    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
        $output connect $previous
      }
    }

    # scan_out is tied low in the RTL; its tie and buffers go.
    set tied [$output_port getNet]
    $output_port disconnect
    if {$tied ne "NULL"} {
      remove_dead_drivers $tied
    }
    $output_port connect $previous

    set length [llength $order]
    lappend report [format "%-5d %-8s %6d  %-9s %s %s" $chain_index $clock $length \
      [expr {$length % 2 ? "yes" : "no"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain_index
  }

  # Every scan input must now come from a flop of its own domain or a scan_in port
  set loose 0
  foreach inst $flops {
    set source [source_register [$inst findITerm SI]]
    set clock [dict get $domain_of [$inst getName]]
    if {$source eq ""} {
      set net [[$inst findITerm SI] getNet]
      if {[llength [$net getBTerms]] != 1} {
        incr loose
      }
    } elseif {$source eq $inst || [dict get $domain_of [$source getName]] ne $clock} {
      incr loose
    }
  }
  if {$loose > 0} {
    error "scan stitch: $loose scan inputs are not on a chain of their own domain"
  }

  file mkdir [file dirname $chain_list]
  set channel [open $chain_list w]
  puts $channel "# chain domain length inverting first last"
  foreach line $report {
    puts $channel $line
  }
  close $channel

  foreach clock $domains {
    puts "scan stitch: $clock [llength [dict get $members $clock]] flops in [dict get $chain_count $clock] chains"
  }
  puts "scan stitch: [llength $flops] flops in $chain_index chains, $moved_ends chain ends and $moved_starts starts moved, $crossing_ends chains end on a register fed from another domain"
  puts "scan stitch: chain list in $chain_list"
}

stitch_scan_chains
