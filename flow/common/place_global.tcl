source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 2_5_grid.odb

# GLOBAL PLACEMENT
# Timing-driven placement took the partition's placed WNS from -75 ps to -0.5 ps on the same floorplan, where
# repair alone could not recover the long paths that plain placement spread out.
# Where a level sets PLACE_ROUTABILITY, the placer also spreads cells where its congestion estimate overflows.
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -density $::env(PLACE_DENSITY) -timing_driven {*}$routability
estimate_parasitics -placement
report_stage_timing 3_1_place_global

save_stage 3_1_place_global
