# SETUP REPAIR WITHOUT BUFFER REMOVAL
# Removing a buffer in setup repair crashed OpenROAD during incremental global routing at the top (signal 11 in
# grt::GlobalRouter::removeNet, from rsz::UnbufferMove) on run 28/06 and once in an earlier trial, so the top's
# rounds keep every buffer and mend setup by the other moves.
rename repair_timing repair_timing_with_removal
proc repair_timing {args} {
    if {"-setup" in $args} { set args [linsert $args 0 -skip_buffer_removal] }
    uplevel 1 [list repair_timing_with_removal {*}$args]
}

source $::env(PROJECT_ROOT)/flow/common/route_global.tcl
