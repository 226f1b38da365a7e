# Block settings, slow and fast views and wire values for the stages from the clock tree on
source $::env(BLOCK_DIR)/setup.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Setup is repaired at the slow corner and hold at both.
define_corners slow fast
foreach lib $::env(LIB_CELLS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
# The SRAMs have one typical view, which serves both corners.
foreach lib $::env(LIB_MACROS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
# A block may give repair a wider choice than synthesis had.
if {[info exists repair_dont_use_cells]} {
    set_dont_use $repair_dont_use_cells
} else {
    set_dont_use $dont_use_cells
}

# Clock gates keep the SLVT flavour that the clock stage gives them, in any
# size, so that repairs never slow a gated branch of the tree.
set_dont_use [get_lib_cells {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}]
unset_dont_use [get_lib_cells ICG*_ASAP7_75t_SL]

# wire values
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# slack at each corner
proc corner_slack {corner side} {
    with_output_to_variable failing {
        report_checks -path_delay $side -corner $corner -group_path_count 1000000 -slack_max 0 -format end
    }
    with_output_to_variable worst {
        report_checks -path_delay $side -corner $corner -group_path_count 1 -format end
    }
    set pattern {^\S.*\s(-?[0-9]+\.[0-9]+)\s*(\([A-Z]+\))?\s*$}
    set wns ""
    foreach line [split $worst \n] {
        if {[regexp $pattern $line -> slack]} {
            if {$wns eq "" || $slack < $wns} {
                set wns $slack
            }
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
    return [format "%s %s %s %.1f %d" $corner $side $wns $tns $count]
}

proc report_corners {stage} {
    set text "corner check WNS_ps TNS_ps failing_endpoints\n"
    foreach corner {slow fast} {
        foreach side {max min} {
            append text "[corner_slack $corner $side]\n"
        }
    }
    with_output_to_variable clocks {
        foreach corner {slow fast} {
            puts "corner $corner"
            report_clock_latency -corner $corner
            report_clock_skew -corner $corner
            report_clock_skew -hold -corner $corner
        }
    }
    append text $clocks
    with_output_to_variable area {
        report_design_area
    }
    append text $area
    set out [open $::reports/${stage}_corners.txt w]
    puts -nonewline $out $text
    close $out
    puts -nonewline $text
}
