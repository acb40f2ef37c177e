source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 3_1_place_global.odb

set block [ord::get_db_block]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 20 "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc distance {box inst} {
    set cell [$inst getBBox]
    expr {abs([$box xMin] + [$box xMax] - [$cell xMin] - [$cell xMax]) + abs([$box yMin] + [$box yMax] - [$cell yMin] - [$cell yMax])}
}

proc move_nearest {chain box position} {
    set best 0
    set best_distance ""
    for {set i 0} {$i < [llength $chain]} {incr i} {
        set inst [lindex $chain $i]
        if {[string match *stage1* [$inst getName]]} continue
        set d [distance $box $inst]
        if {$best_distance eq "" || $d < $best_distance} {
            set best $i
            set best_distance $d
        }
    }
    set inst [lindex $chain $best]
    set chain [lreplace $chain $best $best]
    return [linsert $chain $position $inst]
}

# CHAINS BY CLOCK
# SCAN_CHAINS pairs each clock with the port indices of its chains, so that no chain mixes clocks. The flops of
# a clock are taken in a serpentine over horizontal bands and cut into chains of equal length, each one a band of
# the core. SDFH has only QN, so each chain inverts at every flop; the shift patterns allow for it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock indices
    set indices [split $indices ,]

    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
    }

    # A serpentine through N flops spread over an area A is shortest with bands about sqrt(3A/N) high. Ordering
    # by placed row alone sent every link across the core, since global placement leaves the flops off the rows.
    set ys [lmap flop $flops { lindex $flop 0 }]
    set xs [lmap flop $flops { lindex $flop 1 }]
    set bottom [tcl::mathfunc::min {*}$ys]
    set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - $bottom)}]
    set rows_per_band [expr {max(1, round(sqrt(3.0 * $spread / [llength $flops]) / $row_height))}]
    set band_height [expr {$rows_per_band * $row_height}]
    set bands [dict create]
    foreach flop $flops { dict lappend bands [expr {([lindex $flop 0] - $bottom) / $band_height}] $flop }
    set order {}
    set forward 1
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {!$forward} { set row [lreverse $row] }
        set forward [expr {!$forward}]
        foreach flop $row { lappend order [lindex $flop 2] }
    }
    puts "$clock: [llength $order] flops in [dict size $bands] bands of $rows_per_band rows"

    set count [llength $indices]
    set length [expr {([llength $order] + $count - 1) / $count}]
    foreach index $indices {
        set chain [lrange $order 0 [expr {$length - 1}]]
        set order [lrange $order $length end]

        # Each chain starts at the end of its band nearer its scan_in pin, so that the pin's path stays short.
        set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
        if {[distance $pin [lindex $chain end]] < [distance $pin [lindex $chain 0]]} {
            set chain [lreverse $chain]
        }

        # The flops nearest the chain's pins are moved to its ends, because the pins are also timed in functional
        # mode and a band can lie far from them. The extra length falls on shift paths only.
        set chain [move_nearest $chain [[$block findBTerm "scan_in\[$index\]"] getBBox] 0]
        set chain [move_nearest $chain [[$block findBTerm "scan_out\[$index\]"] getBBox] end]

        # No chain ends on a synchroniser's first stage, whose output may be unsettled when the chain is unloaded.
        if {[string match *stage1* [[lindex $chain end] getName]] && [llength $chain] > 1} {
            set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        }

        set previous [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        set out [$block findBTerm "scan_out\[$index\]"]
        set old [$out getNet]
        $out disconnect
        $out connect $previous
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads 0
            foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {!$loads} {
                foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old
            }
        }
        puts "chain $index on $clock: [llength $chain] flops, ends at [[lindex $chain end] getName]"
    }
}

check_constraints
save_stage 3_2_scan_chains
