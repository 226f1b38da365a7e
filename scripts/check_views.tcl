# Timing model against the routed block, port by port, at one mode and corner
# Runs in openroad with CHECK_MODE (func or shift) and CHECK_CORNER (SS or FF)
# set beside the Makefile's exports. CHECK_LIB names another model to judge.

# A port's setup or hold slack in the model may differ from the block's own by
# at most this much, either way.
set tolerance 10.0

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set top $::env(TOP)
set views $::env(VIEWS_DIR)
set tag ${mode}_[string tolower $corner]
set sdc $views/${top}_$tag.sdc
set spef $views/$top.[string tolower $corner].spef
set model [expr {[info exists ::env(CHECK_LIB)] ? $::env(CHECK_LIB) : "$views/${top}_$tag.lib"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "$::env(BUILD)/checks/views"}]
file mkdir $work

proc give_up {message} {
    puts "FAIL views_$::tag: $message"
    exit 1
}

proc read_cell_libraries {} {
    foreach lib $::env(LIB_CELLS) {
        read_liberty [string map [list _SS_ _$::corner\_] $lib]
    }
    foreach lib $::env(LIB_MACROS) {
        read_liberty $lib
    }
}

# worst setup and hold slack at every port but the clock sources
# Clock uncertainty is taken off first. The model relates every check to the
# clock port, so a port of clk_root whose data the block captures on a
# divided clock would get the divided clock's uncertainty in the block and
# clk_root's in the top. An input that drives nothing has no path, though
# the timer gives it a slack.
proc port_slacks {file} {
    set_clock_uncertainty 0 [all_clocks]
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set out [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $sources} {
            continue
        }
        set direction [get_property $port direction]
        if {$direction eq "input" && [llength [get_fanout -from $port -endpoints_only -flat]] == 0} {
            puts $out [list $name $direction INF INF]
            continue
        }
        puts $out [list $name $direction [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $out
}

# routed block
if {[info exists ::env(CHECK_PART)] && $::env(CHECK_PART) eq "block"} {
    read_lef $::env(LEF_TECH)
    foreach lef [concat $::env(LEF_CELLS) $::env(LEF_MACROS)] {
        read_lef $lef
    }
    read_cell_libraries
    read_verilog $views/$top.v
    link_design $top
    read_sdc $sdc
    read_spef $spef

    # A clock gate whose test enable is held at 1 passes no rising edge in
    # this timer, which would leave its registers untimed in scan shift. The
    # test enable of every clock gate is therefore held at 0, and the gate
    # stays open for timing since its own enable is not constant.
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
    if {[llength $gates] > 0} {
        set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
    port_slacks $work/block_$tag.txt
    exit 0
}

foreach file [list $sdc $spef $model $views/$top.lef $views/$top.v] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# The block is timed in a session of its own, since one session holds one design.
file delete $work/block_$tag.txt
set ::env(CHECK_PART) block
set status [catch {exec [info nameofexecutable] -no_splash -exit -threads $::env(THREADS) [info script] \
    > $work/block_$tag.log 2>@1}]
unset ::env(CHECK_PART)
if {$status || ![file exists $work/block_$tag.txt]} {
    give_up "the block's own timing failed, see $work/block_$tag.log"
}

# abstract
read_lef $::env(LEF_TECH)
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    give_up "the abstract has no macro $top"
}
set obstructed {}
foreach box [$master getObstructions] {
    dict set obstructed [[$box getTechLayer] getName] 1
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructed $layer]} {
        lappend missing $layer
    }
}
if {[llength $missing] > 0} {
    give_up "the abstract has no obstruction on [join $missing {, }]"
}
set signals {}
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
        }
    }
    set layers [dict keys $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne "M9"} {
            give_up "supply pin [$mterm getName] is on [join $layers {, }], not on M9 alone"
        }
    } elseif {[llength $layers] == 0} {
        give_up "pin [$mterm getName] has no shape"
    } else {
        lappend signals [list [$mterm getName] [$mterm getIoType]]
    }
}
puts "abstract: [llength $signals] signal pins, obstructions on [join [lsort [dict keys $obstructed]] { }]"

# one-instance top
# Buses of the abstract are declared whole, so that the model's bus pins
# link to them.
set buses {}
foreach signal $signals {
    lassign $signal name direction
    set direction [string map {INPUT input OUTPUT output INOUT inout} $direction]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $direction]
    } else {
        dict set buses $name scalar $direction
    }
}
set verilog [open $work/top_$tag.v w]
puts $verilog "module ${top}_check ([join [dict keys $buses] {, }]);"
set connections {}
dict for {bus bits} $buses {
    if {[lindex $bits 0] eq "scalar"} {
        puts $verilog "  [lindex $bits 1] $bus;"
    } else {
        set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
        puts $verilog "  [lindex $bits 0 1] \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
    }
    lappend connections ".$bus\($bus\)"
}
puts $verilog "  $top u_block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog

read_cell_libraries
read_liberty $model
read_verilog $work/top_$tag.v
link_design ${top}_check
set unlinked {}
foreach pin [get_pins u_block/*] {
    if {[get_property $pin lib_pin_name] eq ""} {
        lappend unlinked [get_full_name $pin]
    }
}
if {[llength $unlinked] > 0} {
    give_up "[llength $unlinked] pins of the abstract have no port in the model, such as [lindex $unlinked 0]"
}

# constraints of the top
# The block's generated clocks sit on its inner pins. In the top they are
# made on the clock port beside their master, and only paths between a
# clock and its virtual twin (NAME_io) are kept, because the model relates
# every check to the master's pin.
set clock_ports {}
set lines {}
set channel [open $sdc]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line] || [string match "current_design *" $line]} {
        continue
    }
    if {[regexp {^create_clock .*-name (\S+) } $line -> clock]} {
        set port ""
        regexp {\[get_ports \{(\S+)\}\]$} $line -> port
        dict set clock_ports $clock $port
    }
    if {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\] (.*) \[get_pins \{\S+\}\]$} \
            $line -> clock master relation]} {
        set port [dict get $clock_ports $master]
        dict set clock_ports $clock $port
        set line "create_generated_clock -name $clock -add -source \[get_ports {$port}\] -master_clock $master $relation \[get_ports {$port}\]"
    }
    lappend lines $line
}
close $channel
foreach from [dict keys $clock_ports] {
    foreach to [dict keys $clock_ports] {
        if {[regsub {_io$} $from {}] ne [regsub {_io$} $to {}]} {
            lappend lines "set_false_path -from \[get_clocks {$from}\] -to \[get_clocks {$to}\]"
        }
    }
}
set channel [open $work/top_$tag.sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $work/top_$tag.sdc
port_slacks $work/model_$tag.txt

# comparison
proc read_slacks {file} {
    set slacks {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign $line name direction setup hold
        dict set slacks $name [list $direction $setup $hold]
    }
    close $channel
    return $slacks
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set block_slacks [read_slacks $work/block_$tag.txt]
set model_slacks [read_slacks $work/model_$tag.txt]

# A positive difference is a model that is more optimistic than the block.
set labels {
    input,setup "input setup"
    input,hold "input hold"
    output,setup "clock to output, late"
    output,hold "clock to output, early"
}
set extremes {}
set counts {}
set failures {}
set compared 0
dict for {name entry} $block_slacks {
    lassign $entry direction block_setup block_hold
    if {![dict exists $model_slacks $name]} {
        lappend failures [list 1e30 "$name: not in the model"]
        continue
    }
    lassign [dict get $model_slacks $name] - model_setup model_hold
    foreach side {setup hold} block_slack [list $block_setup $block_hold] model_slack [list $model_setup $model_hold] {
        if {![finite $block_slack] && ![finite $model_slack]} {
            continue
        }
        if {![finite $block_slack] || ![finite $model_slack]} {
            lappend failures [list 1e30 "$name $side: block $block_slack, model $model_slack"]
            continue
        }
        set key $direction,$side
        set difference [expr {$model_slack - $block_slack}]
        incr compared
        dict incr counts $key
        if {![dict exists $extremes $key]} {
            dict set extremes $key [list $difference $name $difference $name]
        }
        lassign [dict get $extremes $key] high high_name low low_name
        if {$difference > $high} {
            set high $difference
            set high_name $name
        }
        if {$difference < $low} {
            set low $difference
            set low_name $name
        }
        dict set extremes $key [list $high $high_name $low $low_name]
        if {abs($difference) > $tolerance} {
            lappend failures [list [expr {abs($difference)}] \
                [format "%s %s: block %.1f ps, model %.1f ps" $name $side $block_slack $model_slack]]
        }
    }
}

puts [format "%-24s %6s  %-34s %s" check ports "most optimistic (ps)" "most pessimistic (ps)"]
dict for {key label} $labels {
    if {![dict exists $extremes $key]} {
        puts [format "%-24s %6d  %s" $label 0 "no constrained port"]
        continue
    }
    lassign [dict get $extremes $key] high high_name low low_name
    puts [format "%-24s %6d  %-34s %s" $label [dict get $counts $key] \
        [format "%+.1f %s" $high $high_name] [format "%+.1f %s" $low $low_name]]
}
foreach failure [lrange [lsort -real -decreasing -index 0 $failures] 0 19] {
    puts "  [lindex $failure 1]"
}
if {[llength $failures] > 0 || $compared == 0} {
    puts [format "FAIL views_%s: %d of %d port checks off by more than %.1f ps or missing (%s)" \
        $tag [llength $failures] [expr {$compared + [llength $failures]}] $tolerance [file tail $model]]
    exit 1
}
puts [format "PASS views_%s: %d port checks within %.1f ps of the routed block (%s)" \
    $tag $compared $tolerance [file tail $model]]
exit 0
