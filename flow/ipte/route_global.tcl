# SETUP REPAIR WITHOUT BUFFER REMOVAL
# Removing a buffer in setup repair crashed OpenROAD during incremental global routing at the top (signal 11 in
# grt::GlobalRouter::removeNet, from rsz::UnbufferMove) on run 28/06 and once in an earlier trial, so the top's
# rounds keep every buffer and mend setup by the other moves.
rename repair_timing repair_timing_with_removal
proc repair_timing {args} {
    if {"-setup" in $args} { set args [linsert $args 0 -skip_buffer_removal] }
    uplevel 1 [list repair_timing_with_removal {*}$args]
}

# ELECTRICAL REPAIR IN TEST MODE TOO
# Repair passes over nets that case analysis holds constant. On the global routes of run 28/06, 204 pins were over
# the slew limit, the worst at 1,084 ps on a 336 um net that carries test_mode inverted across the die. Each
# electrical repair therefore runs with test_mode's case lifted as well as the scan enable's; the shared script
# reads the constraints again after every repair_design.
#
# Before the first global route, repair reads the same placement estimates that placement's own repair met with no
# margin, so it takes ESTIMATE_SLEW_MARGIN instead of SLEW_MARGIN. On run 29/01, 2,123 nets lay between 256 and 288
# ps on those estimates, 1,436 of them crossing the south row on M7. At 20% they became misses, and the 4,790 buffers
# added for them were legalised up to 92 um onto the partitions' edges, where they shortened no wire and filled the
# strip that the crossings leave from.
rename repair_design repair_design_with_case
proc repair_design {args} {
    unset_case_analysis [get_ports $::env(TEST_MODE_PORT)]
    set margin [lsearch -exact $args -slew_margin]
    if {![info exists ::ipte_routed] && $margin >= 0} {
        lset args [expr {$margin + 1}] $::env(ESTIMATE_SLEW_MARGIN)
    }
    uplevel 1 [list repair_design_with_case {*}$args]
}

# REPAIR ROUNDS ROUTE EVERY NET AGAIN
# The shared script routes a round's changed nets incrementally. An incremental route moves only those nets and runs
# with its congestion iterations reset to 50, so in a full region it iterates for hours: run 28/09's second round was
# stopped after 2.5 h in the maze router, and run 29/01's rounds took 3 h and went from -95.2 to -120.7 ps. On 29/01's
# routes the strip under the north edge of the south row (x = 220 to 270 um) was 90 to 97% full on M2, M4 and M6, and
# the changed nets detoured there (the 202 nets over the slew limit had a median route of 1.58 times their bounding
# box). The top's rounds therefore route every net again with the first route's iterations, 3 to 6 minutes at 4
# threads with no overflow in a scratch run. The clock nets move too, so each round finds small hold misses again.
rename global_route global_route_with_increments
proc global_route {args} {
    if {"-start_incremental" in $args} { return }
    if {"-end_incremental" in $args} {
        set args [lsearch -all -inline -not -exact $args -end_incremental]
        lappend args -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -verbose
    }
    set ::ipte_routed 1
    uplevel 1 [list global_route_with_increments {*}$args]
}

source $::env(PROJECT_ROOT)/flow/common/route_global.tcl
