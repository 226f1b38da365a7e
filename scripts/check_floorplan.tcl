# Floorplan and scan targets on the placed block
# Runs in the layout tool with CHECK_DEF, CHECK_NETLIST and CHECK_CHAINS set beside the Makefile's exports.
# CHECK_SPARES=1 asks for spare cells where the block settings name none.

# The counters have names of their own, because the checks run at global
# level and some set a variable called passed.
set ::checks_passed 0
set ::checks_failed 0

proc result {name passed detail} {
  if {$passed} {
    incr ::checks_passed
    puts [format "PASS %-12s %s" $name $detail]
  } else {
    incr ::checks_failed
    puts [format "FAIL %-12s %s" $name $detail]
  }
}

# A check that stops on an error fails with the error's text.
proc check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result $name 0 "not checked: $message"
  }
}

proc finish {} {
  puts "floorplan check: $::checks_passed passed, $::checks_failed failed"
  exit [expr {$::checks_failed == 0 ? 0 : 1}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit lx0 ly0 lx1 ly1
  return [list [expr {max($x0, $lx0)}] [expr {max($y0, $ly0)}] [expr {min($x1, $lx1)}] [expr {min($y1, $ly1)}]]
}

proc grow {box left bottom right top} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
}

# Area covered by a set of boxes inside a limit box, in dbu squared
proc union_area {boxes limit} {
  set clipped {}
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign [clip $box $limit] x0 y0 x1 y1
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx0 [lindex $xs $i]
    set cx1 [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy0 [lindex $ys $j]
      set cy1 [lindex $ys [expr {$j + 1}]]
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $cx0 && $cx1 <= $x1 && $y0 <= $cy0 && $cy1 <= $y1} {
          set area [expr {$area + double($cx1 - $cx0) * ($cy1 - $cy0)}]
          break
        }
      }
    }
  }
  return $area
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, double($x1 - $x0)) * max(0.0, double($y1 - $y0))}]
}

# Inputs
foreach name {CHECK_DEF CHECK_NETLIST CHECK_CHAINS LEF_TECH LEF_CELLS LEF_MACROS LIB_CELLS LIB_MACROS SDC_FUNC BLOCK_DIR} {
  if {![info exists ::env($name)]} {
    result inputs 0 "$name is not set"
    finish
  }
}
if {[catch {
  source $::env(BLOCK_DIR)/setup.tcl
  read_lef $::env(LEF_TECH)
  foreach lef [concat $::env(LEF_CELLS) $::env(LEF_MACROS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  foreach lib [concat $::env(LIB_CELLS) $::env(LIB_MACROS)] {
    read_liberty $lib
  }
  read_sdc $::env(SDC_FUNC)
} message]} {
  result inputs 0 $message
  finish
}
set db [ord::get_db]
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Fill cells are not counted, so that a finished layout can be checked too.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match FILLER* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

# Keep-outs as drawn: macro halos and hard placement blockages. Rows cut back
# around a macro keep cells out as well, so placeable area counts rows only.
set keepout_boxes {}
foreach inst $macros {
  set halo [$inst getHalo]
  set box [box_of [$inst getBBox]]
  if {$halo ne "NULL"} {
    set box [grow $box [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend keepout_boxes $box
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keepout_boxes [box_of [$blockage getBBox]]
  }
}
set row_boxes [lmap row [$block getRows] {box_of [$row getBBox]}]

# Placeable area inside a box: rows less the keep-outs on them
proc placeable_area {limit} {
  set area 0.0
  foreach row $::row_boxes {
    set piece [clip $row $limit]
    set piece_area [box_area $piece]
    if {$piece_area > 0} {
      set area [expr {$area + $piece_area - [union_area $::keepout_boxes $piece]}]
    }
  }
  return $area
}

# Outline
# The block sits in a row between the mesh edge and the memory controller, so
# west and east are the short edges.
check outline {
  set ratio [expr {double($die_width) / $die_height}]
  set passed [expr {$die_width > $die_height && abs($ratio - 1.4) <= 0.02 && abs($aspect - 1.4) <= 0.02}]
  result outline $passed [format "die %.2f x %.2f um, ratio %.3f, setting %.3f (1.4 +- 0.02, west and east short)" \
    [microns $die_width] [microns $die_height] $ratio $aspect]
}

# Utilization in the frozen outline
# The outline was fixed at the first RTL freeze (specification, Floorplan), so
# the core of the settings and of the placed design must be that outline, and
# the synthesized netlist, before scan flops and taps, must fill it within the
# specification's band of 51% to 56%.
set frozen_core {265.734 189.810}
set utilization_band {0.51 0.56}

check utilization {
  set channel [open $::env(CHECK_NETLIST) r]
  set netlist [read $channel]
  close $channel
  if {[regexp -all {(?n)^\s*module\s} $netlist] != 1} {
    error "$::env(CHECK_NETLIST) is not one flat module"
  }
  set cell_area 0.0
  set counted 0
  foreach {whole master_name} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $netlist] {
    if {$master_name in {module input output inout wire assign}} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no LEF for $master_name"
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr counted
  }
  lassign $frozen_core frozen_width frozen_height
  lassign $core core_x0 core_y0 core_x1 core_y1
  set placed_width [microns [expr {$core_x1 - $core_x0}]]
  set placed_height [microns [expr {$core_y1 - $core_y0}]]
  set setting_frozen [expr {abs($core_width - $frozen_width) < 0.0005 && abs($core_height - $frozen_height) < 0.0005}]
  set placed_frozen [expr {abs($placed_width - $frozen_width) < 0.0005 && abs($placed_height - $frozen_height) < 0.0005}]
  set value [expr {$cell_area / double($frozen_width * $frozen_height * $::dbu * $::dbu)}]
  lassign $utilization_band low high
  set passed [expr {$counted > 0 && $setting_frozen && $placed_frozen && $value >= $low && $value <= $high}]
  result utilization $passed [format "%d cells and macros %.0f um2 = %.1f%% of the frozen core %.3f x %.3f um (%.0f to %.0f%%), setting core %.3f x %.3f, placed core %.3f x %.3f" \
    $counted [expr {$cell_area / $::dbu / $::dbu}] [expr {100 * $value}] $frozen_width $frozen_height \
    [expr {100 * $low}] [expr {100 * $high}] $core_width $core_height $placed_width $placed_height]
}

# Density over the placeable area
check density {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set placeable [placeable_area $core]
  set value [expr {$cell_area / $placeable}]
  set passed [expr {$value <= 0.65 && $density_limit <= 0.65}]
  result density $passed [format "%d cells %.0f um2 over placeable %.0f um2 = %.1f%%, setting %.1f%% (at most 65)" \
    [llength $cells] [expr {$cell_area / $::dbu / $::dbu}] [expr {$placeable / $::dbu / $::dbu}] [expr {100 * $value}] [expr {100 * $density_limit}]]
}

# Side of a macro that its signal pins are on
proc pin_side {inst} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set votes [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    lassign [box_of [$iterm getBBox]] px0 py0 px1 py1
    set distance [dict create west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr votes $nearest
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
  if {[lindex $ranked 1] == 0} {
    error "[$inst getName] has no signal pins"
  }
  if {[lindex $ranked 3] != 0} {
    error "[$inst getName] has pins on more than one side"
  }
  return [lindex $ranked 0]
}

# Strip of a given depth outside one side of a box
proc side_strip {box side depth} {
  lassign $box x0 y0 x1 y1
  switch $side {
    west {return [list [expr {$x0 - $depth}] $y0 $x0 $y1]}
    east {return [list $x1 $y0 [expr {$x1 + $depth}] $y1]}
    south {return [list $x0 [expr {$y0 - $depth}] $x1 $y0]}
    north {return [list $x0 $y1 $x1 [expr {$y1 + $depth}]]}
  }
}

proc opposite {side} {
  return [dict get {west east east west south north north south} $side]
}

# Planned keep-outs, pin side and other sides
proc planned_keepout {inst} {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $::macro_keepout $master_name]} {
    error "the settings plan no keep-out for $master_name"
  }
  lassign [dict get $::macro_keepout $master_name] pin_side_um other_um
  return [list [expr {round($pin_side_um * $::dbu)}] [expr {round($other_um * $::dbu)}]]
}

# Keep-outs
# No row may stay open within the planned depth of any side of a macro, and no
# logic cell may stand there. Taps may.
check keepouts {
  if {[llength $macros] == 0} {
    error "the design has no macros"
  }
  if {![info exists ::macro_keepout]} {
    error "the settings have no macro_keepout"
  }
  set faults {}
  set zones {}
  foreach inst $macros {
    set box [box_of [$inst getBBox]]
    set side [pin_side $inst]
    lassign [planned_keepout $inst] pin_depth other_depth
    set depths {}
    foreach edge {west south east north} {
      set depth [expr {$edge eq $side ? $pin_depth : $other_depth}]
      lappend depths $depth
      set strip [clip [side_strip $box $edge $depth] $core]
      set needed [box_area $strip]
      if {$needed <= 0} {
        continue
      }
      set open [placeable_area $strip]
      if {$open > 0} {
        lappend faults "[$inst getName] $edge [format %.0f%% [expr {100 - 100 * $open / $needed}]] of [microns $depth] um"
      }
    }
    lappend zones $inst [grow $box {*}$depths]
  }
  foreach inst $cells {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set cell_box [box_of [$inst getBBox]]
    foreach {macro zone} $zones {
      if {[overlap $cell_box $zone]} {
        lappend faults "[$inst getName] inside the keep-out of [$macro getName]"
        break
      }
    }
  }
  result keepouts [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "[llength $macros] macros, every side closed to plan and free of logic" : "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"}]
}

# Macros
# The west and east edges keep 10 um free of macros for the port registers.
# Pins on a west or east edge keep the macros' M4 pins reachable on the
# horizontal M4 tracks. Each pin channel must be as deep as planned, clear of
# the core edge and of every other macro's keep-out.
check macros {
  set faults {}
  set clearance {}
  set index 0
  foreach inst $macros {
    set name [$inst getName]
    set box [box_of [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
    }
    lassign $core core_x0 core_y0 core_x1 core_y1
    set beyond [expr {max($core_x0 - $x0, $core_y0 - $y0, $x1 - $core_x1, $y1 - $core_y1)}]
    if {$beyond > 0} {
      lappend faults "$name leaves the core by [microns $beyond] um"
    }
    foreach other [lrange $macros [expr {$index + 1}] end] {
      if {[overlap $box [box_of [$other getBBox]]]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend faults "$name is turned ([$inst getOrient])"
    }
    lappend clearance [expr {min($x0 - $die_x0, $die_x1 - $x1)}]

    set side [pin_side $inst]
    if {$side ni {west east}} {
      lappend faults "$name has its pins on the $side"
    }
    lassign [planned_keepout $inst] pin_depth other_depth
    set channel [side_strip $box $side $pin_depth]
    if {($side eq "west" && $x0 - $pin_depth < $core_x0) || ($side eq "east" && $x1 + $pin_depth > $core_x1)} {
      lappend faults "$name has its pins towards the core edge"
    }
    set partner ""
    set partner_distance 0
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [box_of [$other getBBox]]
      set other_side [pin_side $other]
      lassign [planned_keepout $other] other_pin_depth other_side_depth
      set facing_depth [expr {$other_side eq [opposite $side] ? $other_pin_depth : $other_side_depth}]
      if {[overlap $channel $other_box] || [overlap $channel [side_strip $other_box [opposite $side] $facing_depth]]} {
        lappend faults "the pin channel of $name runs into the keep-out of [$other getName]"
      }
      lassign $other_box ox0 oy0 ox1 oy1
      set distance [expr {$side eq "west" ? $x0 - $ox1 : $ox0 - $x1}]
      if {$distance >= 0 && $oy0 < $y1 && $y0 < $oy1 && ($partner eq "" || $distance < $partner_distance)} {
        set partner $other
        set partner_distance $distance
      }
    }

    # planned facing: match and response macros towards the west, payload macros in facing pairs
    if {[string match *match* $name] || [string match *response* $name]} {
      if {$side ne "west"} {
        lappend faults "$name has its pins on the $side, planned west"
      }
    } elseif {[string match *payload* $name]} {
      if {$partner eq "" || ![string match *payload* [$partner getName]] || [pin_side $partner] ne [opposite $side]} {
        lappend faults "$name does not face a payload macro across its pin channel"
      }
    }
    incr index
  }
  set nearest [microns [tcl::mathfunc::min {*}$clearance]]
  if {$nearest < 10.0} {
    lappend faults "a macro stands [format %.2f $nearest] um from the west or east edge"
  }
  result macros [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? [format "%d macros inside the core, apart, facing as planned with clear pin channels, %.1f um from the west and east edges at least (10)" [llength $macros] $nearest] : "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"}]
}

# Pin sides
# The AHB-Lite group, clock and resets sit within the middle 40% of the north
# edge, above the gap in the north macro row that holds the control logic.
check pins {
  set rules {
    mesh_* west
    axi_* east
    cfg_* north-middle
    clk_root north-middle
    div_sync north-middle
    rst_* north-middle
    scan_* south
    test_mode south
  }
  set faults {}
  set counts [dict create west 0 east 0 north 0 south 0 power 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend faults "$name has no pin"
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin $pins {
        foreach shape [$pin getBoxes] {
          if {[[$shape getTechLayer] getName] ne "M9"} {
            lappend faults "$name has a pin on [[$shape getTechLayer] getName]"
          }
        }
      }
      dict incr counts power
      continue
    }
    set want ""
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    if {$want eq ""} {
      lappend faults "$name has no planned side"
      continue
    }
    lassign [box_of [$bterm getBBox]] x0 y0 x1 y1
    if {$x0 <= $die_x0} {
      set side west
    } elseif {$x1 >= $die_x1} {
      set side east
    } elseif {$y0 <= $die_y0} {
      set side south
    } elseif {$y1 >= $die_y1} {
      set side north
    } else {
      lappend faults "$name is not on the die edge"
      continue
    }
    dict incr counts $side
    if {$want eq "north-middle"} {
      set centre [expr {($x0 + $x1) / 2.0}]
      set middle [expr {($die_x0 + $die_x1) / 2.0}]
      if {$side ne "north" || abs($centre - $middle) > 0.2 * $die_width} {
        lappend faults "$name on the $side at [format %.1f [microns $centre]] um, not mid-north"
      }
    } elseif {$side ne $want} {
      lappend faults "$name on the $side, planned $want"
    }
  }
  set summary [join [lmap {side count} $counts {expr {"$count $side"}}] ", "]
  result pins [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "$summary, all on their planned edges" : "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"}]
}

# Routing layers
check layers {
  set faults {}
  foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    if {![regexp {^M(\d)-M(\d)$} $range -> low high]} {
      lappend faults "$name is $range"
    } elseif {$low < 1 || $high > 7} {
      lappend faults "$name $range leaves M1 to M7"
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend faults "no $net_name net"
      continue
    }
    set layers {}
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    foreach layer {M8 M9} {
      if {$layer ni $layers} {
        lappend faults "$net_name has no $layer straps"
      }
    }
  }
  result layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "signal $signal_layers, clock $clock_layers, VDD and VSS straps on M8 and M9" : [join $faults {; }]}]
}

# Spare cells are named spare_TYPE_COLUMN_ROW, and their flops stay off the
# chains.
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Scan chains
# Each chain is traced from scan_in[i] through the flops' SI and QN pins, and
# through any buffer or inverter, to scan_out[i].
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Next scan flop or scan_out port after a net, through buffers and inverters
proc scan_successor {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm 0]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst 0]
    }
  }
  if {$depth < 12} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_successor [$output getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            lassign $found kind object inversions
            if {[is_inverter $inst]} {
              incr inversions
            }
            return [list $kind $object $inversions]
          }
        }
      }
    }
  }
  return ""
}

# Port that drives a pin through buffers and inverter pairs, or ""
proc driving_port {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 ? "" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    if {[is_inverter [$driver getInst]]} {
      incr inversions
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return ""
}

set ::chained [dict create]
set ::chains_traced 0
check chains {
  set domain_of [dict create]
  foreach clock {clk_root clk_mem clk_cfg} {
    foreach register [all_registers -cells -clock [get_clocks $clock]] {
      dict set domain_of [[sta::sta_to_db_inst $register] getName] $clock
    }
  }
  set listed [dict create]
  set channel [open $::env(CHECK_CHAINS) r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(yes|no)\s+(\S+)\s+(\S+)\s*$} $line -> chain domain length inverting first last]} {
      close $channel
      error "unreadable chain list line: $line"
    }
    dict set listed $chain [list $domain $length $inverting $first $last]
  }
  close $channel

  set faults {}
  set scan_flops 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
      incr scan_flops
    }
  }
  set on_chains 0
  set longest 0
  set chain 0
  while {[set input_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$input_port getNet]
    set order {}
    set inversions 0
    set ending ""
    while {$net ne "NULL"} {
      set found [scan_successor $net 0]
      if {$found eq ""} {
        break
      }
      lassign $found kind object extra
      incr inversions $extra
      if {$kind eq "port"} {
        set ending [$object getName]
        break
      }
      lappend order $object
      dict set ::chained [$object getName] $chain
      incr inversions
      if {[llength $order] > $scan_flops} {
        lappend faults "chain $chain loops"
        break
      }
      set net [[$object findITerm QN] getNet]
    }
    set length [llength $order]
    incr on_chains $length
    set longest [expr {max($longest, $length)}]
    if {$ending ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain ends at [expr {$ending eq "" ? "no port" : $ending}]"
    }
    if {$length == 0} {
      lappend faults "chain $chain has no flop"
    } else {
      set domains [lsort -unique [lmap inst $order {expr {[dict exists $domain_of [$inst getName]] ? [dict get $domain_of [$inst getName]] : "none"}}]]
      if {[llength $domains] != 1 || $domains eq "none"} {
        lappend faults "chain $chain spans [join $domains {, }]"
      }
      if {$length > 400} {
        lappend faults "chain $chain has $length flops"
      }
      if {![dict exists $listed $chain]} {
        lappend faults "chain $chain is not in the chain list"
      } else {
        lassign [dict get $listed $chain] domain listed_length inverting first last
        set found [list [lindex $domains 0] $length [expr {$inversions % 2 ? "yes" : "no"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
        if {$found ne [list $domain $listed_length $inverting $first $last]} {
          lappend faults "chain $chain is $found in the layout and [dict get $listed $chain] in the list"
        }
      }
    }
    incr chain
  }
  set ::chains_traced 1
  set ::chain_list $listed
  if {$chain == 0} {
    lappend faults "no scan_in ports"
  }
  if {[dict size $listed] != $chain} {
    lappend faults "the list has [dict size $listed] chains and the layout $chain"
  }
  if {$on_chains != $scan_flops} {
    lappend faults "$on_chains of $scan_flops scan flops are on chains"
  }
  if {[dict size $domain_of] == 0} {
    lappend faults "no register is on clk_root, clk_mem or clk_cfg"
  }

  # scan enables of flops and clock gates, and the test ports
  set enables 0
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {([string match SDFH* $master_name] || [string match ICG* $master_name]) && ![is_spare $inst]} {
      if {[driving_port [$inst findITerm SE]] ne "scan_en"} {
        lappend faults "SE of [$inst getName] is not on scan_en"
      }
      incr enables
    }
  }
  foreach name {scan_clk test_mode scan_en} {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0} {
      lappend faults "$name drives nothing"
    }
  }
  result chains [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "$chain chains, $on_chains flops, longest $longest (400), each in one domain and as listed, $enables scan enables on scan_en" : "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"}]
}

# Spare cells
# Every grid point clear of the keep-outs by half a cluster holds one cluster
# of each spare type and a tie-low cell, within one cluster length of the
# point. Spares are checked where the design has any, or where the settings
# name spare cells or CHECK_SPARES is 1, so that a base without them fails.
proc counts_as_standard_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}
    && ![string match DECAP* [$master getName]] && ![string match FILL* [$master getName]]}]
}

proc centre_of {inst} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Distance from a point to the nearest entry of a bucket grid, searched ring
# by ring until no farther ring can hold a nearer one
proc nearest {buckets x y} {
  upvar #0 $buckets bucket
  lassign $::spare_grid columns rows pitch_x pitch_y origin_x origin_y
  set column [expr {min($columns - 1, max(0, int(($x - $origin_x) / $pitch_x)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $origin_y) / $pitch_y)))}]
  set step [expr {min($pitch_x, $pitch_y)}]
  set best Inf
  set reach [expr {max($columns, $rows)}]
  for {set ring 0} {$ring <= $reach} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      set edge [expr {abs($i - $column) == $ring}]
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j [expr {$edge ? 1 : 2 * max(1, $ring)}]} {
        if {[info exists bucket($i,$j)]} {
          foreach {px py} $bucket($i,$j) {
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$distance < $best} {
              set best $distance
            }
          }
        }
      }
    }
    if {$best <= $ring * $step} {
      break
    }
  }
  return $best
}

set spares {}
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    lappend spares $inst
  }
}
set spares_expected [expr {[info exists spare_cells] || ([info exists ::env(CHECK_SPARES)] && $::env(CHECK_SPARES) eq "1")}]
if {[llength $spares] == 0 && $spares_expected} {
  result spares 0 "no spare cells, though they are expected"
} elseif {[llength $spares] > 0} {
  # count by type, and the grid from the names
  check spares {
    set spare_faults {}
    set clusters [dict create]
    set spare_types {}
    set columns 0
    set rows 0
    foreach inst $spares {
      if {![regexp {^spare_([a-z0-9]+)_(\d+)_(\d+)$} [$inst getName] -> type column row]} {
        lappend spare_faults "[$inst getName] is not named spare_TYPE_COLUMN_ROW"
        continue
      }
      if {[dict exists $clusters "$column $row" $type]} {
        lappend spare_faults "two spares $type at $column $row"
      }
      dict set clusters "$column $row" $type $inst
      lappend spare_types $type
      set columns [expr {max($columns, $column + 1)}]
      set rows [expr {max($rows, $row + 1)}]
    }
    set spare_types [lsort -unique $spare_types]
    set spare_masters [dict create]
    if {[info exists spare_cells]} {
      set spare_types {}
      foreach {type master_name} [concat $spare_cells [list tielo $spare_tie_cell]] {
        lappend spare_types $type
        dict set spare_masters $type $master_name
      }
    }
    set cluster_length 0
    if {[dict size $spare_masters] > 0} {
      dict for {type master_name} $spare_masters {
        incr cluster_length [[$db findMaster $master_name] getWidth]
      }
    } else {
      dict for {point members} $clusters {
        set length 0
        dict for {type inst} $members {
          incr length [[$inst getMaster] getWidth]
        }
        set cluster_length [expr {max($cluster_length, $length)}]
      }
    }
    lassign $core core_x0 core_y0 core_x1 core_y1
    set pitch_x [expr {double($core_x1 - $core_x0) / max(1, $columns)}]
    set pitch_y [expr {double($core_y1 - $core_y0) / max(1, $rows)}]
    set ::spare_grid [list $columns $rows $pitch_x $pitch_y $core_x0 $core_y0]
    set margin [expr {$cluster_length / 2}]
    set grid_points [dict create]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set x [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
        set y [expr {round($core_y0 + ($row + 0.5) * $pitch_y)}]
        set clear 1
        foreach box $keepout_boxes {
          lassign [grow $box $margin $margin $margin $margin] x0 y0 x1 y1
          if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set clear 0
            break
          }
        }
        if {$clear} {
          dict set grid_points "$column $row" [list $x $y]
          set ::grid_bucket($column,$row) [list $x $y]
        }
      }
    }

    set counts [dict create]
    foreach type $spare_types {
      dict set counts $type 0
    }
    dict for {point members} $clusters {
      if {![dict exists $grid_points $point]} {
        lappend spare_faults "a cluster at grid point $point, which is inside a keep-out"
        continue
      }
      lassign [dict get $grid_points $point] grid_x grid_y
      foreach type $spare_types {
        if {![dict exists $members $type]} {
          lappend spare_faults "no $type at grid point $point"
        }
      }
      dict for {type inst} $members {
        dict incr counts $type
        if {$type ni $spare_types} {
          lappend spare_faults "[$inst getName] is of no planned type"
        } elseif {[dict exists $spare_masters $type] && [[$inst getMaster] getName] ne [dict get $spare_masters $type]} {
          lappend spare_faults "[$inst getName] is a [[$inst getMaster] getName]"
        }
        if {![$inst isFixed]} {
          lappend spare_faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        lassign [centre_of $inst] x y
        if {hypot($x - $grid_x, $y - $grid_y) > $cluster_length} {
          lappend spare_faults [format "%s stands %.2f um from its grid point" [$inst getName] [microns [expr {hypot($x - $grid_x, $y - $grid_y)}]]]
        }
      }
    }
    dict for {point place} $grid_points {
      if {![dict exists $clusters $point]} {
        lappend spare_faults "no cluster at grid point $point"
      }
    }
    set by_type [join [lmap {type count} $counts {expr {"$count $type"}}] ", "]
    result spares [expr {[llength $spare_faults] == 0}] [expr {[llength $spare_faults] == 0 \
      ? [format "count: %s in %d clusters, on every point of a %d x %d grid (%.2f x %.2f um) clear of the keep-outs, fixed within %.2f um of their points" \
          $by_type [dict size $clusters] $columns $rows [microns $pitch_x] [microns $pitch_y] [microns $cluster_length]] \
      : "count: $by_type; [llength $spare_faults] faults: [join [lrange $spare_faults 0 4] {; }]"}]
  }

  # share of the placed standard cells
  check spares {
    set placed 0
    foreach inst [$block getInsts] {
      if {![is_spare $inst] && [counts_as_standard_cell [$inst getMaster]]} {
        incr placed
      }
    }
    set share [expr {double([llength $spares]) / max(1, $placed)}]
    result spares [expr {$share >= 0.008 && $share <= 0.015}] \
      [format "share: %d spares over %d placed standard cells = %.2f%% (0.8 to 1.5)" [llength $spares] $placed [expr {100 * $share}]]
  }

  # off the scan chains
  check spares {
    if {!$::chains_traced} {
      error "the chains were not traced"
    }
    set faults {}
    set flops 0
    set ends [dict create]
    dict for {chain entry} $::chain_list {
      dict set ends [lindex $entry 3] $chain
      dict set ends [lindex $entry 4] $chain
    }
    foreach inst $spares {
      set name [$inst getName]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
      }
      if {[dict exists $::chained $name]} {
        lappend faults "$name is on chain [dict get $::chained $name]"
      } elseif {[dict exists $ends $name]} {
        lappend faults "$name ends chain [dict get $ends $name] in the chain list"
      }
    }
    result spares [expr {[llength $faults] == 0}] [expr {[llength $faults] == 0 \
      ? "scan: none of the $flops spare flops is on the [dict size $::chain_list] chains or in the chain list" \
      : "scan: [llength $faults] faults: [join [lrange $faults 0 4] {; }]"}]
  }

  # inputs tied, outputs open
  # Where the settings name a clock source for the spare flops, their clock
  # pins must be clocked instead of tied.
  check spares {
    set faults {}
    set inputs 0
    set outputs 0
    set clocked_spares 0
    set spare_clock_names [dict create]
    set spare_clocks [expr {[info exists spare_clock_source] && $spare_clock_source ne ""}]
    set spare_domain [dict create]
    if {$spare_clocks} {
      foreach clock {clk_root clk_mem clk_cfg} {
        foreach register [all_registers -cells -clock [get_clocks $clock]] {
          dict set spare_domain [[sta::sta_to_db_inst $register] getName] $clock
        }
      }
    }
    foreach inst $spares {
      set name [$inst getName]
      regexp {_(\d+_\d+)$} $name -> point
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && $spare_clocks} {
          if {[dict exists $spare_domain $name]} {
            incr clocked_spares
            dict set spare_clock_names [dict get $spare_domain $name] 1
          } else {
            lappend faults "$pin has no clock"
          }
        } elseif {[$iterm isInputSignal]} {
          incr inputs
          set driver ""
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal]} {
                set driver [$other getInst]
              }
            }
          }
          if {$driver eq "" || [[$driver getMaster] getType] ne "CORE_TIELOW" || [$driver getName] ne "spare_tielo_$point"} {
            lappend faults "$pin is not on the tie-low cell of its cluster"
          }
        } elseif {[$iterm isOutputSignal]} {
          if {[[$inst getMaster] getType] eq "CORE_TIELOW"} {
            if {$net ne "NULL"} {
              foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [[$other getInst] getName] ni [lmap type $spare_types {expr {"spare_${type}_$point"}}]} {
                  lappend faults "$pin also drives [[$other getInst] getName]"
                }
              }
              if {[llength [$net getBTerms]] > 0} {
                lappend faults "$pin also drives a port"
              }
            }
            continue
          }
          incr outputs
          if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            lappend faults "$pin drives [$net getName]"
          }
        }
      }
    }
    result spares [expr {[llength $faults] == 0}] [expr {[llength $faults] == 0 \
      ? "ties: $inputs inputs on their cluster's tie-low cell,[expr {$spare_clocks ? " $clocked_spares flop clocks on [join [dict keys $spare_clock_names] {, }]," : ""}] $outputs outputs open" \
      : "ties: [llength $faults] faults: [join [lrange $faults 0 4] {; }]"}]
  }

  # reach
  # The core outside the keep-outs is sampled every micron. No point may lie
  # more than a cluster length farther from a spare of any type than from the
  # nearest grid point that holds a cluster, which bounds the largest distance
  # by the grid's own plus that length.
  check spares {
    foreach type $spare_types {
      array unset ::spare_bucket_$type
    }
    foreach inst $spares {
      if {[regexp {^spare_([a-z0-9]+)_\d+_\d+$} [$inst getName] -> type] && $type in $spare_types} {
        lassign [centre_of $inst] x y
        set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $pitch_x)))}]
        set row [expr {min($rows - 1, max(0, int(($y - $core_y0) / $pitch_y)))}]
        lappend ::spare_bucket_${type}($column,$row) $x $y
      }
    }
    set largest [dict create]
    foreach type $spare_types {
      dict set largest $type 0.0
    }
    set grid_largest 0.0
    set excess 0.0
    set worst ""
    set worst_type ""
    set samples 0
    set step $::dbu
    for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {incr x $step} {
      for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {incr y $step} {
        set inside 0
        foreach box $keepout_boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set inside 1
            break
          }
        }
        if {$inside} {
          continue
        }
        incr samples
        set grid_distance [nearest ::grid_bucket $x $y]
        set grid_largest [expr {max($grid_largest, $grid_distance)}]
        foreach type $spare_types {
          set distance [nearest ::spare_bucket_$type $x $y]
          if {$distance > [dict get $largest $type]} {
            dict set largest $type $distance
          }
          if {$distance - $grid_distance > $excess} {
            set excess [expr {$distance - $grid_distance}]
            set worst_type $type
            set worst [format "%s at (%.1f, %.1f) um" $type [microns $x] [microns $y]]
          }
        }
      }
    }
    set bound [expr {$grid_largest + $cluster_length}]
    set farthest [tcl::mathfunc::max {*}[dict values $largest]]
    set by_type [join [lmap {type distance} $largest {expr {$distance == Inf ? "$type none" : [format "%s %.1f" $type [microns $distance]]}}] ", "]
    set reached [expr {$samples > 0 && $excess <= $cluster_length}]
    result spares $reached [format "reach: largest distance %s (%s), bound %.1f um (grid %.1f um, %.1f um in open core, plus a cluster length %.2f um), %s, %d points at 1 um" \
      [expr {$farthest == Inf ? "unbounded" : [format "%.1f um" [microns $farthest]]}] $by_type \
      [microns $bound] [microns $grid_largest] [microns [expr {hypot($pitch_x, $pitch_y) / 2}]] [microns $cluster_length] \
      [expr {$reached ? "no point farther than that length beyond its grid distance" \
        : $excess == Inf ? "no $worst_type at all" : [format "%.1f um beyond its grid distance for %s" [microns $excess] $worst]}] $samples]
  }
}

finish
