# Stage reports

proc write_report {name text} {
    set out [open $::reports/$name w]
    puts -nonewline $out $text
    close $out
}

proc placeable_area {block} {
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
        foreach blockage [$block getBlockages] {
            if {[$blockage getMaxDensity] > 0} continue
            set other [$blockage getBBox]
            set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
            set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
            if {$dx > 0 && $dy > 0} {
                set area [expr {$area - double($dx) * $dy}]
            }
        }
    }
    return [expr {$area / $dbu / $dbu}]
}

# Density counts every standard cell, taps included, over the rows that the
# macros' keep-outs and the hard blockages leave.
proc report_density {step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
    set cells [expr {$cells / $dbu / $dbu}]
    set placeable [placeable_area $block]
    set core [[$block getCoreArea] area]
    set text [format "%s: cells %.1f um2, placeable %.1f um2, density %.1f%%, core %.1f um2\n" \
        $step $cells $placeable [expr {100.0 * $cells / $placeable}] [expr {double($core) / $dbu / $dbu}]]
    puts -nonewline $text
    write_report ${step}_density.txt $text
}

proc clock_slack {clock} {
    with_output_to_variable worst {
        report_checks -path_delay max -path_group $clock -group_path_count 1 -format end
    }
    with_output_to_variable failing {
        report_checks -path_delay max -path_group $clock -group_path_count 1000000 -slack_max 0 -format end
    }
    set pattern {^\S.*\s(-?[0-9]+\.[0-9]+)\s*(\([A-Z]+\))?\s*$}
    set wns ""
    foreach line [split $worst \n] {
        if {[regexp $pattern $line -> slack]} {
            set wns $slack
            break
        }
    }
    set tns 0.0
    set count 0
    foreach line [split $failing \n] {
        if {[regexp $pattern $line -> slack]} {
            set tns [expr {$tns + $slack}]
            incr count
        }
    }
    return [list $wns $tns $count]
}

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    set dot [string first . $name]
    if {$dot < 0} {
        return "(top level and flow)"
    }
    return [string range $name 0 [expr {$dot - 1}]]
}

proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # slack by clock
    set text "clock WNS_ps TNS_ps failing_endpoints\n"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lassign [clock_slack $name] wns tns count
        append text [format "%s %s %.1f %d\n" $name $wns $tns $count]
    }
    write_report ${stage}_slack.txt $text
    puts -nonewline $text

    # worst paths of each clock
    with_output_to_variable paths {
        foreach clock [all_clocks] {
            report_checks -path_delay max -path_group [get_name $clock] -group_path_count 10 \
                -fields {fanout capacitance slew}
        }
    }
    write_report ${stage}_paths.txt $paths

    # one line a path: slack, cells on the path, start and end
    set text "slack_ps stages startpoint endpoint\n"
    foreach path [lrange [split [string map {"Startpoint: " \x01} $paths] \x01] 1 end] {
        set lines [split $path \n]
        set start [lindex [lindex $lines 0] 0]
        regexp {Endpoint: (\S+)} $path -> end
        regexp {(-?[0-9.]+)\s+slack} $path -> slack
        set stages [regexp -all -line {^\s+\d+(\s+[0-9.]+){4} [v^] \S+/\S+ \(} \
            [string range $path 0 [string first "data arrival time" $path]]]
        append text [format "%s %d %s %s\n" $slack $stages $start $end]
    }
    write_report ${stage}_worst.txt $text

    # cells and area by unit
    array set cells {}
    array set area {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set unit [unit_of [$inst getName]]
        if {[$master isBlock]} {
            set unit "(macros)"
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set unit "(taps)"
        }
        if {![info exists cells($unit)]} {
            set cells($unit) 0
            set area($unit) 0.0
        }
        incr cells($unit)
        set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set text "unit cells area_um2\n"
    set total 0
    foreach unit [lsort [array names cells]] {
        append text [format "%s %d %.1f\n" $unit $cells($unit) $area($unit)]
        if {$unit ni {(macros) (taps)}} {
            incr total $cells($unit)
        }
    }
    append text "logic_cells $total\n"
    write_report ${stage}_units.txt $text

    # electrical limits
    with_output_to_variable checks {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    write_report ${stage}_electrical.txt $checks
}
