# Spare cells for metal-only fixes, one cluster on each point of a regular grid

# Cells that count as placed standard cells: no macros, taps, fill or decap
proc counts_as_standard_cell {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}
    && ![string match DECAP* [$master getName]] && ![string match FILL* [$master getName]]}]
}

proc box_contains {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# The insertion runs inside a proc, so that its variables stay out of the flow's.
proc insert_spare_cells {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  foreach name {spare_cells spare_tie_cell spare_share} {
    if {![info exists ::$name]} {
      error "spares: the block settings have no $name"
    }
  }

  # cluster contents
  # The tie stands in the middle of its cluster, so that its net stays short.
  set types {}
  set masters [dict create]
  foreach {type master_name} $::spare_cells {
    lappend types $type
    dict set masters $type $master_name
  }
  set middle [expr {[llength $types] / 2}]
  set types [linsert $types $middle tielo]
  dict set masters tielo $::spare_tie_cell
  set cluster_length 0
  dict for {type master_name} $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no LEF for $master_name"
    }
    dict set masters $type $master
    incr cluster_length [$master getWidth]
  }
  if {[[dict get $masters tielo] getType] ne "CORE_TIELOW"} {
    error "spares: $::spare_tie_cell is no tie-low cell"
  }

  # clock of the spare flops
  # A flop whose clock pin is tied low is an unclocked register to the timer,
  # and check_setup, which the placement stage and sign-off hold clean, lists
  # it. Where the settings name a clock source, the spare flops join the net
  # that it drives instead, and the tree builder takes them as sinks.
  set clock_net ""
  if {[info exists ::spare_clock_source] && $::spare_clock_source ne ""} {
    set sources {}
    foreach inst [$block getInsts] {
      if {[string match $::spare_clock_source [$inst getName]]} {
        lappend sources $inst
      }
    }
    if {[llength $sources] != 1} {
      error "spares: [llength $sources] instances match the clock source $::spare_clock_source"
    }
    foreach iterm [[lindex $sources 0] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set clock_net [$iterm getNet]
      }
    }
    if {$clock_net eq ""} {
      error "spares: the clock source [[lindex $sources 0] getName] drives no net"
    }
  }

  # placed standard cells
  set placed 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: the design has spare cells already, such as [$inst getName]"
    }
    if {[counts_as_standard_cell [$inst getMaster]]} {
      incr placed
    }
  }

  # macros with their keep-outs, and hard blockages
  set zones {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set zone [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign $zone x0 y0 x1 y1
      set zone [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
    }
    lappend zones $zone
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend zones [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # grid
  # A grid point counts only where a whole cluster fits between the zones, so
  # none lands in an SRAM's pin channel, where the hold buffers go. Grids of
  # nearly square cells are tried from coarse to fine, and the one whose
  # points clear of every zone come nearest the target is taken.
  set margin [expr {$cluster_length / 2}]
  set grown {}
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    lappend grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set core [$block getCoreArea]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set core_width [expr {[$core xMax] - $core_x}]
  set core_height [expr {[$core yMax] - $core_y}]
  set target [expr {max(1, round($::spare_share * $placed / [llength $types]))}]
  set best ""
  for {set columns 1} {$columns <= 400} {incr columns} {
    set pitch_x [expr {double($core_width) / $columns}]
    set square [expr {max(1, round($core_height / $pitch_x))}]
    set most 0
    foreach rows [list [expr {$square - 1}] $square [expr {$square + 1}]] {
      set pitch_y [expr {double($core_height) / max(1, $rows)}]
      if {$rows < 1 || $pitch_y / $pitch_x < 0.8 || $pitch_y / $pitch_x > 1.25} {
        continue
      }
      set points {}
      for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
          set x [expr {round($core_x + ($column + 0.5) * $pitch_x)}]
          set y [expr {round($core_y + ($row + 0.5) * $pitch_y)}]
          set clear 1
          foreach zone $grown {
            if {[box_contains $zone $x $y]} {
              set clear 0
              break
            }
          }
          if {$clear} {
            lappend points [list $column $row $x $y]
          }
        }
      }
      set miss [expr {abs([llength $points] - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $columns $rows $pitch_x $pitch_y $points]
      }
      set most [expr {max($most, [llength $points])}]
    }
    if {$most > 2 * $target} {
      break
    }
  }
  lassign $best miss columns rows pitch_x pitch_y points
  if {[llength $points] == 0} {
    error "spares: no grid point is clear of the macros"
  }

  # free stretches of each row
  # Taps, macros and anything else fixed block a row, and so do the zones.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
  }
  set row_list {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y < $y1} {
        dict lappend blocked $y [list $x0 $x1]
      }
    }
    lappend row_list [list [$box xMin] $y [$box xMax] [$row getSpacing] [lindex [$row getOrigin] 0] [$row getOrient]]
  }

  # Cells of a cluster are set side by side in one row, over any fixed cell in
  # the way. A cluster may move from its grid point by no more than its own
  # length, which the floorplan check allows as well.
  set reach $cluster_length
  set inserted [dict create]
  foreach point $points {
    lassign $point column row grid_x grid_y
    set candidates {}
    foreach entry $row_list {
      lassign $entry x0 y stop
      set centre_y [expr {$y + $row_height / 2}]
      if {abs($centre_y - $grid_y) <= $reach && $x0 < $grid_x + $reach && $stop > $grid_x - $reach} {
        lappend candidates [list [expr {abs($centre_y - $grid_y)}] $entry]
      }
    }
    set found ""
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign [lindex $candidate 1] x0 y stop step origin orient
      set taken [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]
      set centred [expr {$origin + int(round(double($grid_x - $cluster_length / 2 - $origin) / $step)) * $step}]
      set limit [expr {$reach / $step}]
      for {set shift 0} {$shift <= 2 * $limit && $found eq ""} {incr shift} {
        set start [expr {$centred + ($shift % 2 ? -1 : 1) * (($shift + 1) / 2) * $step}]
        set cursor [expr {max($start, $x0)}]
        set cursor [expr {$origin + int(ceil(double($cursor - $origin) / $step)) * $step}]
        set spots {}
        set fits 1
        foreach type $types {
          set width [[dict get $masters $type] getWidth]
          set moved 1
          while {$moved} {
            set moved 0
            foreach span $taken {
              lassign $span left right
              if {$cursor < $right && $left < $cursor + $width} {
                set cursor [expr {$origin + int(ceil(double($right - $origin) / $step)) * $step}]
                set moved 1
              }
            }
          }
          set centre_x [expr {$cursor + $width / 2.0}]
          set centre_y [expr {$y + $row_height / 2.0}]
          if {$cursor + $width > $stop || hypot($centre_x - $grid_x, $centre_y - $grid_y) > $reach} {
            set fits 0
            break
          }
          lappend spots $type $cursor
          incr cursor $width
        }
        if {$fits} {
          set found [list $y $orient $spots]
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      error "spares: no room for the cluster at grid point $column $row"
    }

    # cells and their tie
    lassign $found y orient spots
    set low [odb::dbNet_create $block "spare_low_${column}_${row}"]
    $low setSigType SIGNAL
    foreach {type x} $spots {
      set master [dict get $masters $type]
      set inst [odb::dbInst_create $block $master "spare_${type}_${column}_${row}"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend blocked $y [list $x [expr {$x + [$master getWidth]}]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$type eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $low
        } elseif {[$mterm getSigType] eq "CLOCK" && $clock_net ne ""} {
          $iterm connect $clock_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      # A spare flop stays free of dont_touch, which stops the tree builder.
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      dict incr inserted $type
    }
    $low setDoNotTouch 1
  }
  global_connect

  set total 0
  set by_type {}
  foreach type $types {
    incr total [dict get $inserted $type]
    lappend by_type "[dict get $inserted $type] $type"
  }
  puts [format "spares: %d cells (%s) in %d clusters on a %d x %d grid of %.2f x %.2f um, %.2f%% of %d placed standard cells, flop clocks %s" \
    $total [join $by_type {, }] [llength $points] $columns $rows \
    [expr {$pitch_x / [$block getDbUnitsPerMicron]}] [expr {$pitch_y / [$block getDbUnitsPerMicron]}] \
    [expr {100.0 * $total / $placed}] $placed [expr {$clock_net eq "" ? "tied low" : "on [$clock_net getName]"}]]
}

insert_spare_cells
