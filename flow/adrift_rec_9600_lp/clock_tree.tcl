# ADRIFT-REC clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_instance {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clock tree: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

# root at mid-north
# The test mux and both divider gates are placed just under the clk_root pin.
# Left to the placer, the mux follows scan_clk to the south edge and each gate
# follows its registers, which would start the tree a core height away from
# its pin and hang the divided clocks low in it.
set root_box [[lindex [[$block findBTerm clk_root] getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set row_height 0.27
set root_cells {
    *u_root_mux*u_mux      0.0  1
    *u_root_mux*u_select  -1.5  1
    *u_cfg_divider*u_icg  -3.0  3
    *u_mem_divider*u_icg   3.0  3
}
set root_instances {}
foreach {pattern offset rows} $root_cells {
    set inst [clock_instance $pattern]
    place_inst -name [$inst getName] -status PLACED \
        -location [list [expr {$root_x + $offset}] [expr {$core_top - $rows * $row_height}]]
    lappend root_instances $inst
}
# The tree builder and the repairs move clock cells towards their loads, so
# the root cells are fixed once they stand on legal sites.
detailed_placement
foreach inst $root_instances {
    $inst setPlacementStatus FIRM
}

# clock gates
# Every gate is SLVT, as the insertion budget assumes. The wrappers name the
# SLVT cells already, and any gate that synthesis maps to another flavour is
# swapped to its SLVT twin of the same footprint.
set gates_swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(ICG\w+)_ASAP7_75t_[RL]$} [$master getName] -> base]} {
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr gates_swapped
        }
    }
}
puts "clock tree: $gates_swapped clock gates swapped to SLVT"

# tree cells and limits
# Skew is held to half the 80 ps limit, which leaves the rest to routing and
# to the crossing groups.
set clock_buffers {
    BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 40
unset_dont_use $clock_buffers
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr half
# A register's clock energy is flat from 20 to 80 ps of slew at its clock pin,
# so the leaves aim at a slower edge than the libraries' pace and each drives
# more registers. The builder holds the aim to twice that pace (53.9 ps).
set_max_transition 70 -clock_path [all_clocks]

# trunk rule
# The port net and the mux output carry every clock of the block, so they get
# double width and spacing on top of the tree's own rule for its upper levels.
create_ndr -name clock_trunk -width *2 -spacing *2
set root_mux [clock_instance *u_root_mux*u_mux]
set trunk_nets [list clk_root [[[$root_mux findITerm Y] getNet] getName]]

# clock gates on crossings
# The tree builder hangs every clock gate about 80 ps above its registers, so a
# gate whose enable is launched from another clock sees that launch up to 90 ps
# late at SS, beyond the 80 ps crossing budget. Once the tree stands, a clock
# buffer in front of such a gate moves it and its registers later. The budget
# is set by the gate's own clock. A divided clock has 70 ps of insertion to
# spare, so its gates keep 25 ps of the crossing limit, for the change from
# placement to routed wires (up to 6 ps seen) and as margin at sign-off. A
# delayed clk_root gate makes its registers the latest root sinks, so its
# gates keep only 10 ps, which still left 16 ps after routing in run 07. A gate
# whose registers drive output ports keeps 10 ps too, because sign-off holds
# port registers to 5% of the period around the mean arrival, and a budget of
# 55 ps took the AXI data registers 81 ps past it.
set crossing_gate_budget {clk_root 70.0 clk_mem 55.0 clk_cfg 55.0 port 70.0}
set crossing_gate_buffer BUFx4_ASAP7_75t_SL

# Whether a gate clocks a register whose output reaches a port, through
# clock buffers below the gate and buffers after the register
proc buffer_output {inst} {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        return "NULL"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc net_reaches_port {net depth} {
    if {$net eq "NULL" || $depth > 3} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [net_reaches_port [buffer_output [$iterm getInst]] [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

proc drives_port_registers {gate} {
    set gate_inst [[ord::get_db_block] findInst [get_full_name $gate]]
    set nets [list [[$gate_inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set below [buffer_output $inst]
            if {$below ne "NULL"} {
                lappend nets $below
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [net_reaches_port [$output getNet] 0]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

proc crossing_gate_lags {budgets} {
    set lags {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        set enable_pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
        set gate_clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
        if {[llength $gate_clocks] != 1 || ![dict exists $budgets [lindex $gate_clocks 0]]} {
            continue
        }
        set budget [dict get $budgets [lindex $gate_clocks 0]]
        if {[drives_port_registers $gate]} {
            set budget [dict get $budgets port]
        }
        set gate_arrival [get_property $clock_pin arrival_max_rise]
        set latest ""
        foreach start [get_fanin -to $enable_pin -startpoints_only -flat] {
            set start_clocks [lmap clock [get_property $start clocks] {get_name $clock}]
            if {[llength $start_clocks] != 1 || [lindex $start_clocks 0] eq [lindex $gate_clocks 0]} {
                continue
            }
            set arrival [get_property $start arrival_max_rise]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        if {$latest ne "" && $latest - $gate_arrival > $budget} {
            lappend lags [list $clock_pin [expr {$latest - $gate_arrival - $budget}]]
        }
    }
    return $lags
}

proc balance_crossing_gates {budgets buffer} {
    set inserted 0
    for {set round 0} {$round < 4} {incr round} {
        set lags [crossing_gate_lags $budgets]
        if {[llength $lags] == 0} {
            break
        }
        foreach lag $lags {
            lassign $lag clock_pin missing
            set name [string map {/ _ . _ [ _ ] _} [get_full_name $clock_pin]]
            insert_buffer -buffer_cell $buffer -load_pins [list $clock_pin] \
                -buffer_name crossing_delay_${round}_$name -net_name crossing_delay_${round}_$name
            incr inserted
        }
        detailed_placement
        estimate_parasitics -placement
    }
    set left [crossing_gate_lags $budgets]
    puts "clock tree: $inserted buffers in front of crossing clock gates, [llength $left] gates still over budget"
    foreach lag $left {
        puts [format "  %s %.1f ps over" [get_full_name [lindex $lag 0]] [lindex $lag 1]]
    }
}

# useful skew
# Run 14's last misses ran from rst_cfg_n into the divergence log's count
# registers. The pin keeps release 1.1's 375 ps against the mean clk_root
# arrival, and at SS those registers were clocked 266 ps after the edge, about
# 25 ps before that mean. Their clocks are moved later: each leaf net gets
# buffers until it is as late as the delay below asks, but a buffer that would
# spread the domain's registers over more than the skew budget is taken out
# again. The budget keeps 10 ps of the 80 ps limit for routing. At FF the
# count registers' data pins kept 40 ps of hold in both modes, more than the
# move costs there.
set useful_skew {
    u_divergence_log.count*  40.0
}
set useful_skew_buffer BUFx4_ASAP7_75t_SL
set useful_skew_budget 70.0

proc pins_arrival {pins side} {
    set found ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$found eq "" || ($side eq "min" && $arrival < $found) || ($side eq "max" && $arrival > $found)} {
            set found $arrival
        }
    }
    return $found
}

# spread of the register clock pins of one clock
proc domain_skew {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[llength [get_property $pin clocks]] == 1} {
            lappend pins $pin
        }
    }
    return [expr {[pins_arrival $pins max] - [pins_arrival $pins min]}]
}

proc delay_register_clocks {groups buffer budget} {
    set index 0
    foreach {pattern delay} $groups {
        set cells [get_cells $pattern]
        if {[llength $cells] == 0} {
            error "useful skew: no cell matches $pattern"
        }
        set by_net [dict create]
        foreach pin [get_pins -of_objects $cells -filter "lib_pin_name == CLK"] {
            dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
        }
        dict for {net pins} $by_net {
            set clock [lindex [get_property [lindex $pins 0] clocks] 0]
            set start [pins_arrival $pins max]
            set target [expr {$start + $delay}]
            set buffers 0
            set note ""
            while {$buffers < 4 && [pins_arrival $pins min] < $target} {
                set name useful_skew_${index}_$buffers
                insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name $name -net_name $name
                detailed_placement
                estimate_parasitics -placement
                set skew [domain_skew $clock]
                if {$skew > $budget} {
                    remove_buffers [get_cells $name]
                    detailed_placement
                    estimate_parasitics -placement
                    set note [format ", stopped at the skew budget (%.1f ps with one more)" $skew]
                    break
                }
                incr buffers
            }
            puts [format "clock tree: %d buffers move %d sinks of %s from %.1f to %.1f ps, %s skew %.1f ps%s" \
                $buffers [llength $pins] $net $start [pins_arrival $pins min] [get_name $clock] \
                [domain_skew $clock] $note]
            incr index
        }
    }
}
