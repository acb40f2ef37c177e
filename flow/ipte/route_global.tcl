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
rename repair_design repair_design_with_case
proc repair_design {args} {
    unset_case_analysis [get_ports $::env(TEST_MODE_PORT)]
    uplevel 1 [list repair_design_with_case {*}$args]
}

source $::env(PROJECT_ROOT)/flow/common/route_global.tcl
