# Threshold voltage by slack, sourced by the ECO stage where a block sets
# eco_vt_margin
# A cell off the clock tree steps to the next slower flavour of the same
# footprint (SLVT to LVT, LVT to RVT) where the worst setup slack at its output
# keeps the margin and a reserve for the step. The slower cell also draws less
# internal power. After each round the design is timed again, and every
# stepped cell whose output fell under the margin goes back, until none does.

proc vt_flavour {master_name} {
    if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour]} {
        return [list $base $flavour]
    }
    return {}
}

proc vt_candidates {from} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [$inst getName] in $::vt_keep} {
            continue
        }
        set parts [vt_flavour [$master getName]]
        if {$parts eq {} || [lindex $parts 1] ne $from} {
            continue
        }
        if {[regexp {^(clkbuf|clkload|crossing_delay|useful_skew|spare_)} [$inst getName]]
                || [string match ICG* [$master getName]] || [string match TIE* [$master getName]]} {
            continue
        }
        lappend found $inst
    }
    return $found
}

proc vt_output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_step {from to margin reserve} {
    set db [ord::get_db]
    set stepped {}
    foreach inst [vt_candidates $from] {
        if {[vt_output_slack $inst] < $margin + $reserve} {
            continue
        }
        set original [$inst getMaster]
        set twin [$db findMaster "[lindex [vt_flavour [$original getName]] 0]_ASAP7_75t_$to"]
        if {$twin eq "NULL"} {
            continue
        }
        replace_cell [get_cells [$inst getName]] [$twin getName]
        lappend stepped [list $inst $original]
    }
    set swapped [llength $stepped]
    set restored 0
    while {1} {
        set kept {}
        set back 0
        foreach entry $stepped {
            lassign $entry inst original
            if {[vt_output_slack $inst] < $margin} {
                replace_cell [get_cells [$inst getName]] [$original getName]
                incr back
            } else {
                lappend kept $entry
            }
        }
        set stepped $kept
        incr restored $back
        if {$back == 0} {
            break
        }
    }
    puts [format "vt: %d cells %s to %s, %d of them back, %d stay" $swapped $from $to $restored [llength $stepped]]
}

set vt_keep [expr {[info exists eco_vt_keep] ? $eco_vt_keep : {}}]
vt_step SL L $eco_vt_margin $eco_vt_reserve
vt_step L R $eco_vt_margin $eco_vt_reserve
