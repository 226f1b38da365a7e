# Hand-off constraints of one mode at one corner, with plain port delays
source $::env(BLOCK_DIR)/setup.tcl
read_db $::env(BUILD)/6_final.odb
set mode $::env(VIEW_MODE)
set corner [string tolower $::env(VIEW_CORNER)]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
file mkdir $work

foreach lib $::env(LIB_CELLS) {
    read_liberty [string map [list _SS_ _$::env(VIEW_CORNER)_] $lib]
}
foreach lib $::env(LIB_MACROS) {
    read_liberty $lib
}

# committed constraints on the built tree, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/$top.$corner.spef

set raw_file $work/${top}_${mode}_$corner.raw.sdc
write_sdc -digits 4 $raw_file

# clock arrival at a register or clock pin, early and late
proc clock_arrival {pin clock} {
    with_output_to_variable text {
        report_arrival -digits 4 [get_pins $pin]
    }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "handoff_sdc: no rising $clock arrival at $pin"
    }
    return [list $early $late]
}

# virtual twins of the divided clocks
# A port delay given against a generated clock counts from the divider
# output, after the clock's source latency. Ports of the divided clocks are
# therefore timed against a virtual clock with the same waveform and
# uncertainty, whose edges lie at the block's clock port like those of
# clk_root.
proc clock_edge {waveform period edge} {
    set cycle [expr {($edge - 1) / 2}]
    return [expr {[lindex $waveform [expr {($edge - 1) % 2}]] + $cycle * $period}]
}

set waveforms {}
set spreads {}
set twins {}
set twin_lines {}
set raw [open $raw_file]
while {[gets $raw line] >= 0} {
    if {[regexp {^create_clock -name (\S+) -period ([0-9.]+)( -waveform \{([0-9. ]+)\})?} $line -> clock period - waveform]} {
        if {$waveform eq ""} {
            set waveform [list 0 [expr {$period / 2.0}]]
        }
        dict set waveforms $clock [list $period $waveform]
    } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\] -edges \{([0-9 ]+)\} \[get_pins \{(.+)\}\]$} \
            $line -> clock master edges source_pin]} {
        lassign [clock_arrival $source_pin $clock] early late
        dict set spreads $clock [expr {$late - $early}]
        lassign [dict get $waveforms $master] period waveform
        lassign $edges first second third
        set rise [clock_edge $waveform $period $first]
        set fall [clock_edge $waveform $period $second]
        set twin_period [expr {[clock_edge $waveform $period $third] - $rise}]
        dict set waveforms $clock [list $twin_period [list $rise $fall]]
        dict set twins $clock ${clock}_io
        lappend twin_lines [format "create_clock -name %s_io -period %.4f -waveform {%.4f %.4f}" \
            $clock $twin_period $rise $fall]
    } elseif {[string match "create_generated_clock *" $line]} {
        error "handoff_sdc: no virtual twin for a generated clock without -edges: $line"
    } elseif {[regexp {^set_clock_uncertainty (.*) (\S+)$} $line -> options clock] && [dict exists $twins $clock]} {
        lappend twin_lines "set_clock_uncertainty $options [dict get $twins $clock]"
    }
}
close $raw

# plain port delays
# The timer takes the reference register's late arrival for input maxima
# and its early arrival for input minima. It credits an input on a divided
# clock with the spread of the divider's own latency, which its registers
# share with the reference register, and an output with the whole spread of
# the reference register's latency. The plain numbers carry the same
# arrivals and credits, so the ports time as at sign-off.
set arrivals {}
set delay_pattern {^(set_(input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{(.+)\}\] (\[get_ports \{.+\}\])$}
set commands {}
set raw [open $raw_file]
while {[gets $raw line] >= 0} {
    if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} {
        continue
    }
    if {[regexp $delay_pattern $line -> command direction value clock options pin ports]} {
        if {[llength $twin_lines] > 0} {
            lappend commands {*}$twin_lines
            set twin_lines {}
        }
        if {![dict exists $arrivals $pin]} {
            dict set arrivals $pin [list $clock {*}[clock_arrival $pin $clock]]
        }
        lassign [dict get $arrivals $pin] - early late
        set spread [expr {[dict exists $spreads $clock] ? [dict get $spreads $clock] : 0.0}]
        set sides {}
        foreach side {-min -max} {
            if {[string first $side $options] >= 0} {
                lappend sides $side
            }
        }
        if {$sides eq ""} {
            set sides {-min -max}
            set options "$options-min "
        }
        if {[dict exists $twins $clock]} {
            set clock [dict get $twins $clock]
        }
        foreach side $sides {
            if {$direction eq "input"} {
                set plain [expr {$side eq "-max" ? $value + $late - $spread : $value + $early + $spread}]
            } else {
                set plain [expr {$side eq "-max" ? $value - $late : $value - $early}]
            }
            set side_options [regsub -- {-m(in|ax) } $options "$side "]
            lappend commands [format "%s %.2f -clock %s %s%s" $command $plain $clock $side_options $ports]
        }
        continue
    }
    if {[string match "*-reference_pin*" $line]} {
        error "handoff_sdc: reference pin left in: $line"
    }
    lappend commands $line
}
close $raw
if {[llength $twin_lines] > 0} {
    error "handoff_sdc: divided clocks but no port delays"
}

# port lists
# The writer gives each port a line of its own. Lines that differ only in
# the port are joined, and a bus whose every bit is listed becomes NAME[*].
set order {}
set groups {}
foreach line $commands {
    if {[regexp {^(.*) \[get_ports \{(.+)\}\]$} $line -> head port]} {
        if {![dict exists $groups $head]} {
            lappend order [list group $head]
        }
        dict lappend groups $head $port
    } else {
        lappend order [list line $line]
    }
}

proc port_list {ports} {
    set buses {}
    set single {}
    foreach port $ports {
        if {[regexp {^(.+)\[([0-9]+)\]$} $port -> bus bit]} {
            dict lappend buses $bus $port
        } else {
            lappend single $port
        }
    }
    set names $single
    dict for {bus bits} $buses {
        if {[llength $bits] == [llength [get_ports -quiet "$bus\[*\]"]]} {
            lappend names "$bus\[*\]"
        } else {
            lappend names {*}$bits
        }
    }
    return $names
}

# header
set clocks {}
dict for {pin entry} $arrivals {
    lassign $entry clock early late
    set mean [expr {[info commands mean_clock_arrival] ne "" ? [format %.2f [mean_clock_arrival $clock]] : "-"}]
    set spread [expr {[dict exists $spreads $clock] ? [format %.2f [dict get $spreads $clock]] : "-"}]
    lappend clocks [format "#   %-10s %8.2f %8.2f %8.2f %8s  %s" $clock $early $late $mean $spread $pin]
}
set sdc [open $views/${top}_${mode}_$corner.sdc w]
puts $sdc "# $top, $mode mode at [string toupper $corner] (ps, fF)"
puts $sdc "# Written by flow/lib/handoff_sdc.tcl from [file tail $::env(VIEW_SDC)] on the final layout."
puts $sdc "#"
puts $sdc "# Port delays count from the clock edge at the block's own clock port. The"
puts $sdc "# committed constraints count them from the clock arrival at one register of"
puts $sdc "# each clock, near the mean of its registers, and the numbers here time every"
puts $sdc "# port as those do at sign-off. Input maxima add the register's late arrival"
puts $sdc "# and input minima its early one, each moved toward the other by the spread"
puts $sdc "# of the divider's latency on a divided clock. Output maxima take off the late"
puts $sdc "# arrival and output minima the early one. Ports of a divided clock are timed"
puts $sdc "# against its virtual twin (NAME_io), whose edges lie at the clock port,"
puts $sdc "# because a delay against a generated clock would count from the divider"
puts $sdc "# output. These are the latencies assumed at this corner, from the clock port:"
puts $sdc "#"
puts $sdc [format "#   %-10s %8s %8s %8s %8s  %s" clock early late mean divider "reference register"]
foreach line $clocks {
    puts $sdc $line
}
puts $sdc ""
foreach entry $order {
    lassign $entry kind text
    if {$kind eq "line"} {
        puts $sdc $text
    } else {
        puts $sdc "$text \[get_ports {[port_list [dict get $groups $text]]}\]"
    }
}
close $sdc
