read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(SCAN_OUT)

proc is_buffer {master} { regexp {^(BUF|HB|CKBUF)} $master }
proc is_inverter {master} { regexp {^(INV|CKINV)} $master }

# CHAIN STEP
# From a net, through buffers and inverters, to the one place where the chain goes on: a scan flop's SI, a
# scan output or a block's scan input. Other loads are the flop's functional fan-out.
proc next_step {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inverted
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list block $inst $index $inverted]
            } elseif {[is_buffer $master] || [is_inverter $master]} {
                set flip [expr {$inverted ^ [is_inverter $master]}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $flip]
                    }
                }
            }
        }
    }
    return $found
}

# SCAN PORTS
set indices {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend indices $index }
}
set indices [lsort -integer $indices]

# TRACE EVERY CHAIN
set summary [open $out/$design.chains w]
set listing [open $out/$design.flops w]
set chained [dict create]
set cut_flop ""
foreach index $indices {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set inverters 0
    set through {}
    set status ok
    while {1} {
        if {$net eq "NULL"} { set status "broken: unconnected net after [llength $flops] flops"; break }
        set steps [next_step $net]
        if {[llength $steps] != 1} {
            set status "broken: [llength $steps] continuations after [llength $flops] flops on net [$net getName]"
            break
        }
        set step [lindex $steps 0]
        set inverters [expr {$inverters + [lindex $step end]}]
        switch [lindex $step 0] {
            port {
                if {[lindex $step 1] ne "scan_out\[$index\]"} { set status "broken: ends on [lindex $step 1]" }
                break
            }
            flop {
                set inst [lindex $step 1]
                if {[dict exists $chained [$inst getName]]} { set status "broken: loops at [$inst getName]"; break }
                dict set chained [$inst getName] $index
                lappend flops $inst
                puts $listing "$index [$inst getName]"
                set net [[$inst findITerm QN] getNet]
            }
            block {
                lassign $step kind inst chain
                if {"[$inst getName]:$chain" in $through} { set status "broken: loops at [$inst getName]"; break }
                lappend through "[$inst getName]:$chain"
                puts $listing "$index [$inst getName] scan_in\[$chain\] to scan_out\[$chain\]"
                set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
            }
        }
    }
    puts $summary "chain $index flops [llength $flops] inverters $inverters through {$through} status {$status}"

    # Negative case: the flop in the middle of the chain takes its own D on SI, as before stitching
    if {[info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT) eq $index && [llength $flops]} {
        set cut_flop [lindex $flops [expr {[llength $flops] / 2}]]
        set si [$cut_flop findITerm SI]
        $si disconnect
        $si connect [[$cut_flop findITerm D] getNet]
        puts $summary "cut $index [$cut_flop getName] position [expr {[llength $flops] / 2}]"
    }
}

# FLOPS OFF THE CHAINS
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {![dict exists $chained [$inst getName]]} { puts $summary "unchained [$inst getName] $master" }
    } elseif {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
        puts $summary "other [$inst getName] $master"
    }
}
puts $summary "scan_flops $scan_flops"
if {[info exists ::env(SCAN_CUT)] && $cut_flop eq ""} { puts $summary "cut $::env(SCAN_CUT) none" }
close $listing
close $summary

# NETLIST
# Physical-only cells (taps) have no simulation model, so they leave this copy before it is written.
foreach inst [$block getInsts] {
    set signals 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL"} { incr signals }
    }
    if {!$signals} { odb::dbInst_destroy $inst }
}
write_verilog $out/$design.v
