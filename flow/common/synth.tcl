# SYNTHESIS WITH MEMORIES AS NAMED REGISTERS
# The flow's synthesis script, with unpacked arrays mapped to registers before the coarse pass. In that pass
# memory_share and opt_mem_widen merge an array's words into wider ones (u_accepts.ahead, eight words of 4 bits,
# became two of 16), and memory_map then names each flop by the wide word, so that the RTL check finds no partner
# for it. Mapped here, each flop keeps the array element's name (u_accepts.ahead[0][0] and so on), and the coarse
# pass finds no memory left. The SRAMs are instances and are not touched.
#
# With SYNTH_KEEP_REGISTERS = 1 every register is kept as the RTL writes it: synthesis otherwise merges registers
# with the same inputs, such as the four north relays' copies of the fill bus or the per-partition copies of a
# select, into one flop that drives every copy's loads, and the RTL check then finds no partner for the others.

proc keep_registers {} {
    if {[info exists ::env(SYNTH_KEEP_REGISTERS)] && $::env(SYNTH_KEEP_REGISTERS)} {
        yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe}
    }
}

proc synth {args} {
    set run [lsearch -exact $args -run]
    if {$run >= 0 && [lindex $args [expr {$run + 1}]] eq ":fine"} {
        yosys synth {*}[lreplace $args $run [expr {$run + 1}] -run :coarse]
        yosys proc
        keep_registers
        yosys flatten
        yosys opt_expr
        yosys opt_clean
        yosys memory_collect
        yosys memory_map
        yosys opt_clean
        keep_registers
        yosys synth {*}[lreplace $args $run [expr {$run + 1}] -run coarse:fine]
    } else {
        yosys synth {*}$args
    }
}

source $::env(SCRIPTS_DIR)/synth.tcl
