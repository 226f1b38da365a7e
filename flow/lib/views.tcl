# Hand-off views of one corner: timing model and parasitics, and at the slow corner the abstract
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(BUILD)/6_final.odb
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# One corner a session, so that no view takes delays of another corner.
foreach lib $::env(LIB_CELLS) {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
}
foreach lib $::env(LIB_MACROS) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# The model's constraints leave out the driving cell, which the model would
# otherwise count into every arc of the ports.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$top.[string tolower $corner].spef
read_spef $views/$top.[string tolower $corner].spef
write_timing_model -library_name ${top}_[string tolower $corner] $views/$top.[string tolower $corner].lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}

# pin order
# Pins by edge, in order along the edge (west and east from south to north,
# north and south from west to east), with the pin's centre and layer.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set sides {W {} E {} N {} S {}}
    foreach bterm [$block getBTerms] {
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
        foreach pin [lsort -real -index 0 $pins] {
            lassign $pin along name x y layer
            puts $channel [format "%s %.3f %.3f %s" $name $x $y $layer]
        }
    }
    close $channel
}
