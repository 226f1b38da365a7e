# Replace every flip-flop by its scan twin and put clock gates' test enables on scan_en

# Scan twins
# SDFH has the same D, CLK and QN as DFFHQN, so the function is kept. SDFH has no
# Q output, so the plain DFFHQx4 cannot be swapped and synthesis must not use it.
proc scan_twin {db master_name} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    return ""
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$twin eq "NULL"} {
    error "scan swap: no LEF for SDFHx${drive}_ASAP7_75t_${flavor}"
  }
  return $twin
}

# The swap runs inside a proc, so that its variables stay out of the flow's.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set scan_enable_port [$block findBTerm scan_en]
  if {$scan_enable_port eq "NULL"} {
    error "scan swap: the design has no scan_en port"
  }
  set scan_enable [$scan_enable_port getNet]
  if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
  }

  # Registers without a twin
  set swap_list {}
  set already_scan 0
  set clock_gates {}
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set master_name [$master getName]
    if {[string match ICG* $master_name]} {
      lappend clock_gates $inst
    } elseif {[string match SDFH* $master_name]} {
      incr already_scan
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      set twin [scan_twin $db $master_name]
      if {$twin eq ""} {
        lappend refused "[$inst getName] ($master_name)"
      } else {
        lappend swap_list $inst $twin
      }
    }
  }
  if {[llength $refused] > 0} {
    puts "scan swap: [llength $refused] registers have no scan twin, for example:"
    foreach line [lrange $refused 0 19] {
      puts "  $line"
    }
    error "scan swap: synthesis left registers without a scan twin"
  }

  # Swap
  # odb refuses swapMaster between masters with different pin counts, so each
  # flop is rebuilt under its own name with its connections and place.
  set swapped 0
  foreach {inst twin} $swap_list {
    set name [$inst getName]
    set module [$inst getModule]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set dont_touch [$inst isDoNotTouch]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $scan_flop
    }
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    if {$dont_touch} {
      $scan_flop setDoNotTouch 1
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # SI stays on the flop's own output until the chains are stitched by location,
    # so that the placer sees no pull towards the scan ports.
    set output [$scan_flop findITerm QN]
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "scan_q_$swapped"]
      $output connect $output_net
    }
    [$scan_flop findITerm SI] connect $output_net
    incr swapped
  }

  # Clock gate test enables
  set gates_moved 0
  foreach gate $clock_gates {
    set test_enable [$gate findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr gates_moved
    }
  }

  # Constant drivers left without loads
  set ties_removed 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      incr ties_removed
    }
  }

  puts "scan swap: $swapped flops swapped, $already_scan already scan flops"
  puts "scan swap: [llength $clock_gates] clock gates, $gates_moved test enables moved to scan_en"
  puts "scan swap: $ties_removed tie cells removed"
}

swap_scan_flops
