# Abstract and pin order of the final layout
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(BUILD)/6_final.odb
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
file mkdir $work

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_rect [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# abstract
# The writer blocks every layer it finds over the whole die, the implant and
# supply layers too. We keep its outline and pins and write our own
# obstructions: M1 to M7 hold the block's signal wires, and M8 holds its
# horizontal supply straps, which a top-level strap on M8 would short. M9
# stays open, because the top joins the supply pins there.
write_abstract_lef -bloat_occupied_layers $work/$top.raw.lef
set obstructed {M1 M2 M3 M4 M5 M6 M7 M8}

set raw [open $work/$top.raw.lef]
set lef [open $views/$top.lef w]
set section head
while {[gets $raw line] >= 0} {
    if {[string match "# generated-by*" $line]} {
        continue
    }
    if {$section eq "head" && [regexp {^\s+OBS\s*$} $line]} {
        set section obstructions
        puts $lef "  OBS"
        foreach layer $obstructed {
            puts $lef "    LAYER $layer ;"
            puts $lef "     RECT  $die_rect ;"
        }
        continue
    }
    if {$section eq "obstructions"} {
        if {[regexp {^\s+END\s*$} $line]} {
            set section tail
            puts $lef $line
        }
        continue
    }
    puts $lef $line
}
close $raw
close $lef
if {$section ne "tail"} {
    error "abstract: no obstruction section in $work/$top.raw.lef"
}

# pin order
# Pins by edge, in order along the edge (west and east from south to north,
# north and south from west to east), with the pin's centre and layer. The
# supply pins cover the die and are listed apart, at the die's centre.
set sides {W {} E {} N {} S {} supply {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
        set y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        dict lappend sides supply [list 0 [$bterm getName] $x $y $layer]
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
        set gaps [list W [expr {$x - [$die xMin] / double($dbu)}] E [expr {[$die xMax] / double($dbu) - $x}] \
            N [expr {[$die yMax] / double($dbu) - $y}] S [expr {$y - [$die yMin] / double($dbu)}]]
        set side W
        set nearest [dict get $gaps W]
        dict for {name gap} $gaps {
            if {$gap < $nearest} {
                set side $name
                set nearest $gap
            }
        }
        set along [expr {$side in {W E} ? $y : $x}]
        dict lappend sides $side [list $along [$bterm getName] $x $y $layer]
    }
}
set channel [open $views/$top.pins w]
puts $channel "# $top pin order: edge, pin, centre x and y in um, layer"
dict for {side pins} $sides {
    puts $channel "#$side"
    foreach pin [lsort -real -index 0 [lsort -index 1 $pins]] {
        lassign $pin along name x y layer
        puts $channel [format "%s %.3f %.3f %s" $name $x $y $layer]
    }
}
close $channel
