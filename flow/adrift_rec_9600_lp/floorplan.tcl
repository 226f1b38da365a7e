# ADRIFT-REC floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# outline
# Utilization counts standard cells and macros over the core, at the
# synthesized netlist's size.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_height 0.27
set site_width 0.054
set margin 1.08
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, cells and macros %.0f um2, utilization %.1f%%" $core_width $core_height \
    $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# macro groups
proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set match_macros [macros_of fakeram_256x64 *match*]
set payload_macros [macros_of fakeram_256x64 *payload*]
set response_macros [macros_of fakeram7_64x256 *response*]
if {[llength $match_macros] != 2 || [llength $payload_macros] != 8 || [llength $response_macros] != 2} {
    error "expected 2 match, 8 payload and 2 response macros"
}

# keep-outs and hold buffer room
# The SRAMs need about five hold buffers on each input. They stand just
# outside the pin-side keep-out, at half density.
set buffer_area 0.0875
proc hold_room {master} {
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set edge [microns [$master getHeight]]
    return [expr {ceil(2.0 * 5 * $inputs * $::buffer_area / 0.5 / $edge) / 2.0}]
}
set small_master [[lindex $match_macros 0] getMaster]
set large_master [[lindex $response_macros 0] getMaster]
lassign [dict get $macro_keepout [$small_master getName]] small_halo side_halo
lassign [dict get $macro_keepout [$large_master getName]] large_halo
set small_buffers [hold_room $small_master]
set large_buffers [hold_room $large_master]
set small_width [microns [$small_master getWidth]]
set large_width [microns [$large_master getWidth]]

# macro columns, west to east
# Each payload pair faces into one shared pin channel. The gap between the
# pairs lies under the mid-north pins and holds the clock and configuration
# logic, and the response macros stand back from the east edge so that the
# AXI registers keep a band of their own.
set channel [expr {2 * ($small_halo + $small_buffers)}]
set pair_width [expr {2 * $small_width + $channel}]
set west_band 10.0
set east_band 10.0
set gap [expr {2 * $side_halo}]
set response_gap [expr {$side_halo + $large_halo + $large_buffers}]
set used [expr {$west_band + $small_width + $gap + 2 * $pair_width + $gap + $response_gap \
    + $large_width + $east_band}]
set spare [expr {$core_width - $used}]
if {$spare < 0} {
    error [format "core is %.1f um too narrow for the macro rows" [expr {-$spare}]]
}
set share [expr {$spare / 5.0}]
set match_x [expr {$west_band + $share}]
set pair1_x [expr {$match_x + $small_width + $gap + $share}]
set middle_x [expr {$pair1_x + $pair_width}]
set pair2_x [expr {$middle_x + $gap + $share}]
set response_x [expr {$pair2_x + $pair_width + $response_gap + $share}]
set middle_width [expr {$pair2_x - $middle_x}]

# macro rows
# The north row sits flush with the north edge and the south row, mirrored,
# with the south edge, so that the read data pins of both rows face the
# central channel.
set top_y $core_height
proc place_at {inst x y row west_pins} {
    set height [microns [[$inst getMaster] getHeight]]
    if {$row eq "north"} {
        set y [expr {$y - $height}]
        set orient [expr {$west_pins ? "R0" : "MY"}]
    } else {
        set orient [expr {$west_pins ? "MX" : "R180"}]
    }
    place_macro -macro_name [$inst getName] -orientation $orient \
        -location [list [expr {$::margin + $x}] [expr {$::margin + $y}]]
    # place_macro puts the pins on the M4 tracks, which can lift a north
    # macro past the core edge by a few nanometres. Such a macro goes one
    # track lower.
    set over [expr {[[$inst getBBox] yMax] - [[$::block getCoreArea] yMax]}]
    if {$over > 0} {
        set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
        set y [expr {$y - $pitch * ceil(double($over) / $pitch) / $::dbu}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -orientation $orient \
            -location [list [expr {$::margin + $x}] [expr {$::margin + $y}]]
    }
    $inst setPlacementStatus FIRM
}
set rows {north south}
set row_y [list $top_y 0]
foreach row $rows y $row_y index {0 1} {
    place_at [lindex $match_macros $index] $match_x $y $row 1
    set bank [lrange $payload_macros [expr {4 * $index}] [expr {4 * $index + 3}]]
    foreach pair_x [list $pair1_x $pair2_x] pair {0 1} {
        place_at [lindex $bank [expr {2 * $pair}]] $pair_x $y $row 0
        place_at [lindex $bank [expr {2 * $pair + 1}]] [expr {$pair_x + $small_width + $channel}] $y $row 1
    }
    place_at [lindex $response_macros $index] $response_x $y $row 1
}

# pins
# The grade takes release 1.1's slot, so every signal pin stands where release
# 1.0.1's floorplan put it: same layer, same rectangle. pins.txt is generated
# from that floorplan by flow/pin_table.py (make grade-pins).
set pin_table [open $::env(BLOCK_DIR)/pins.txt]
set tech [[ord::get_db] getTech]
set placed_pins 0
while {[gets $pin_table line] >= 0} {
    if {[string match "#*" $line]} {
        if {[regexp {units of 1/(\d+) um} $line -> units] && $units != $dbu} {
            error "pins: the table counts 1/$units um, the database 1/$dbu"
        }
        continue
    }
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL" || [llength [$bterm getBPins]] > 0} {
        error "pins: no free port $name or no layer $layer_name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr placed_pins
}
close $pin_table
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed_pins != $signal_ports} {
    error "pins: $placed_pins placed of $signal_ports signal ports"
}
puts "pins: $placed_pins placed from the pin table"

# keep-outs
# Each macro gets its keep-outs as a halo. The rows are cut back from the pin
# side by the deeper keep-out here, and from the other sides by tapcell, so
# the end caps stand outside every keep-out.
proc cut_rows_in {x0 x1 y0 y1} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] row_x row_y
        set count [$row getSiteCount]
        odb::dbRow_destroy $row
        set left [expr {($x0 - $row_x) / $step}]
        if {$left > 0} {
            odb::dbRow_create $::block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left $step
        }
        set start [expr {$row_x + int(ceil(double($x1 - $row_x) / $step)) * $step}]
        set right [expr {$count - ($start - $row_x) / $step}]
        if {$right > 0} {
            odb::dbRow_create $::block ${name}_east $site $start $row_y $orient HORIZONTAL $right $step
        }
    }
}
# Rails lie on the row boundaries, and the core straps stop at a keep-out. So
# the keep-outs above and below a macro end half a row past a rail, which
# leaves that rail its vias.
set rail_origin [[$block getCoreArea] yMin]
set rail_pitch [expr {round($row_height * $dbu)}]
proc clear_of_rails {edge toward} {
    set reach [expr {round(($::side_halo + 0.5 * $::row_height) * $::dbu)}]
    set offset [expr {$edge + $toward * $reach - $::rail_origin}]
    if {$toward < 0} {
        set rail [expr {$::rail_origin + int(floor(double($offset) / $::rail_pitch)) * $::rail_pitch}]
        return [expr {$edge - $rail - $::rail_pitch / 2}]
    }
    set rail [expr {$::rail_origin + int(ceil(double($offset) / $::rail_pitch)) * $::rail_pitch}]
    return [expr {$rail - $edge - $::rail_pitch / 2}]
}
foreach inst [concat $match_macros $payload_macros $response_macros] {
    set master [$inst getMaster]
    set depth [expr {round([lindex [dict get $macro_keepout [$master getName]] 0] * $dbu)}]
    set side [expr {round($side_halo * $dbu)}]
    set box [$inst getBBox]
    set below [clear_of_rails [$box yMin] -1]
    set above [clear_of_rails [$box yMax] 1]
    set y0 [expr {[$box yMin] - $below}]
    set y1 [expr {[$box yMax] + $above}]
    if {[$inst getOrient] in {R0 MX}} {
        odb::dbBox_create $inst $depth $below $side $above
        cut_rows_in [expr {[$box xMin] - $depth}] [$box xMin] $y0 $y1
    } else {
        odb::dbBox_create $inst $side $below $depth $above
        cut_rows_in [$box xMax] [expr {[$box xMax] + $depth}] $y0 $y1
    }
}

# taps
# Rows stop one row height beyond the keep-out above and below a macro, so
# that the last rail still meets a strap there.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $side_halo -halo_width_y [expr {$side_halo + $row_height}]

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The rails follow the rows on M1 and M2. Straps on M5 to M7 take them up to
# the M8 and M9 mesh, which carries the block's supply pins on M9.
# The pitches are half those of the first routed run, whose grid dropped 3.3%
# on VDD and 2.9% on VSS against the 2.5% limit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the cut spacing rules from M6 up.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The SRAMs' supply pins are M4 bars across the whole macro, so M5 straps over
# each macro, clear of its pin edge, reach them. The grid takes no halo, so the
# core straps still reach the rails beside the macros.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen
