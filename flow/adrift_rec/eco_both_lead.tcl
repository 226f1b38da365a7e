# Release 1.1 edits: when both copies of a pair would stall, the one that owns
# fewer first copies goes on
# The old next state of each stall register stays as the copy's wish to
# stall, and a compare of the two pending counts picks the copy that goes on:
#   stall0 = wish0 and not (wish1 and count0 <= count1)
#   stall1 = wish1 and not (wish0 and count0 > count1)
# The count registers are scan flops with QN only. count0 > count1 is the
# carry out of count0 + ~count1, a chain of majority gates from bit 0 up.
set block [ord::get_db_block]
foreach {role master_name} {
    inverter INVx1_ASAP7_75t_R
    and AND2x2_ASAP7_75t_R
    nand NAND2x1_ASAP7_75t_R
    majority MAJx2_ASAP7_75t_R
} {
    set eco_master($role) [[ord::get_db] findMaster $master_name]
}

# stall and count registers by pair and copy
foreach inst [$block getInsts] {
    if {[regexp {^u_pacing\.mesh_stall([01])\\\[([0-9]+)\\\]} [$inst getName] -> copy pair]} {
        set stall_reg($copy,$pair) $inst
    } elseif {[regexp {^u_pacing\.pending([01])\\\[([0-9]+)\\\]} [$inst getName] -> copy bit]} {
        set count_reg($copy,$bit) $inst
    }
}
if {[array size stall_reg] != 2 * $npairs || [array size count_reg] != 12 * $npairs} {
    error "eco: found [array size stall_reg] stall and [array size count_reg] count registers"
}

# one new cell NAME driving net NAME_out, inputs in pin order, placed at LOCATION
proc add_gate {role name inputs location} {
    global block eco_master eco_cells
    set inst [odb::dbInst_create $block $eco_master($role) $name]
    set net [odb::dbNet_create $block ${name}_out]
    foreach pin {A B C} input $inputs {
        if {$input ne ""} {
            [$inst findITerm $pin] connect $input
        }
    }
    [$inst findITerm Y] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend eco_cells $inst
    return $net
}

set eco_cells {}
for {set pair 0} {$pair < $npairs} {incr pair} {
    set name eco_p$pair
    foreach copy {0 1} {
        set data_pin($copy) [$stall_reg($copy,$pair) findITerm D]
        set wish($copy) [$data_pin($copy) getNet]
        set place($copy) [$stall_reg($copy,$pair) getLocation]
        for {set bit 0} {$bit < 6} {incr bit} {
            set count_n($copy,$bit) [[$count_reg($copy,[expr {6 * $pair + $bit}]) findITerm QN] getNet]
        }
    }

    # count0 > count1, between the two stall registers
    set middle [list [expr {([lindex $place(0) 0] + [lindex $place(1) 0]) / 2}] \
        [expr {([lindex $place(0) 1] + [lindex $place(1) 1]) / 2}]]
    set carry ""
    for {set bit 0} {$bit < 6} {incr bit} {
        set count0 [add_gate inverter ${name}_count0_$bit [list $count_n(0,$bit)] $middle]
        if {$bit == 0} {
            set carry [add_gate and ${name}_carry_$bit [list $count0 $count_n(1,$bit)] $middle]
        } else {
            set carry [add_gate majority ${name}_carry_$bit [list $count0 $count_n(1,$bit) $carry] $middle]
        }
    }
    set not_greater [add_gate inverter ${name}_not_greater [list $carry] $middle]

    # each stall register keeps its wish unless the other copy goes on
    set hold0 [add_gate nand ${name}_hold0 [list $wish(1) $not_greater] $place(0)]
    set hold1 [add_gate nand ${name}_hold1 [list $wish(0) $carry] $place(1)]
    foreach copy {0 1} hold [list $hold0 $hold1] {
        $data_pin($copy) disconnect
        $data_pin($copy) connect [add_gate and ${name}_stall$copy [list $wish($copy) $hold] $place($copy)]
    }
}
puts "eco: [llength $eco_cells] cells added in pacing"
