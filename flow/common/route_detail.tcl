source $::env(PROJECT_ROOT)/flow/common/flow.tcl

set ::clock_tree_built 1
open_stage 5_1_route_global.odb

# DETAILED ROUTE
# Signals stay at or below MAX_SIGNAL_LAYER (set_routing_layers in open_stage), under the grid's top layer.
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set route_args [list -output_drc $reports/5_2_route_detail.drc.rpt -output_maze $reports/5_2_route_detail.maze.log \
    -verbose 1]
if {[info exists ::env(ROUTE_DETAIL_ITERATIONS)]} {
    lappend route_args -droute_end_iter $::env(ROUTE_DETAIL_ITERATIONS)
}
# A route that stalls is judged by where its violations stay, so a level may have them written every few
# iterations (ROUTE_DETAIL_REPORT_STEP).
if {[info exists ::env(ROUTE_DETAIL_REPORT_STEP)]} {
    lappend route_args -drc_report_iter_step $::env(ROUTE_DETAIL_REPORT_STEP)
}
detailed_route {*}$route_args

# ANTENNAS
# Each round of diodes or jumpers needs another detailed route.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $reports/5_2_route_detail.antenna.rpt

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

report_design_area
save_stage 5_2_route_detail
