source $::env(PROJECT_ROOT)/flow/common/flow.tcl
source $::env(PROJECT_ROOT)/flow/common/blocks.tcl

set ::clock_tree_built 1
open_stage 4_1_cts.odb

# CLOCK LAYERS
# A level may keep its clock nets on the upper layers. At the top, global routing put the trunk's 120 um runs on M4,
# at 1.7 times the resistance of M6, and the trunk arrived 90 ps later than the tree was balanced for.
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} {
    set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
}


# ROUTING RESOURCES
# Each layer keeps a share of its tracks free for the detailed router.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# HIGH FANOUT NETS
# The scan enable is held by case analysis in both modes, so repair left it unbuffered at placement with thousands
# of loads. The case is lifted while its tree is built, and the constraints are read again afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# SCAN ENABLE AT THE CLOCK GATES
# Copies of a clock gate stand with their registers, up to 50 um apart on one scan enable net. On partition run
# 28/05 that net, buffered on placement estimates, read 377 ps at the copies' SE pins on the global routes and 527
# ps once routed, against a limit of 320 ps. Where a level sets SCAN_ENABLE_TILE, the gates' SE pins on each net are
# grouped in tiles of that size (um), and every tile with more than one gate gets a buffer at the gates' centroid.
if {[info exists ::env(SCAN_ENABLE_TILE)]} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set tile [expr {round($::env(SCAN_ENABLE_TILE) * $dbu)}]
    set groups [dict create]
    foreach pin [get_pins -quiet -hierarchical */SE] {
        set gate [get_cells -of_objects $pin]
        if {![string match ICG* [get_property $gate ref_name]]} continue
        lassign [[$block findInst [get_full_name $gate]] getLocation] x y
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend groups [list $net [expr {$x / $tile}] [expr {$y / $tile}]] [list $pin $x $y]
    }
    set count 0
    dict for {key members} $groups {
        if {[llength $members] < 2} continue
        set pins {}
        set x_sum 0
        set y_sum 0
        foreach member $members {
            lassign $member pin x y
            lappend pins $pin
            incr x_sum $x
            incr y_sum $y
        }
        set location [list [expr {double($x_sum) / [llength $pins] / $dbu}] [expr {double($y_sum) / [llength $pins] / $dbu}]]
        insert_buffer -buffer_cell $::env(SCAN_ENABLE_BUFFER) -load_pins $pins -location $location \
            -buffer_name clock_gate_enable_$count -net_name clock_gate_enable_net_$count
        incr count
    }
    puts "scan enable: $count tile buffers at the clock gates"
    estimate_parasitics -placement
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
legalise_around_clock
read_constraints $::env(FUNC_SDC)

# GLOBAL ROUTE
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
pin_access
with_crossable_blocks {
    global_route -congestion_report_file $reports/5_1_route_global.congestion.rpt \
        -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -verbose
}
estimate_parasitics -global_routing
report_stage_timing 5_1_route_global.before_repair

# REPAIR ON GLOBAL ROUTES
# Each repeater that repair adds here routes its nets again on the global grid before the next is timed. At the
# top (a grid of 1,468 x 813 cells) the first electrical repair had not ended after 50 minutes, so a level may
# leave its repair to the stage on the routed database (SKIP_ROUTE_REPAIR = 1), or repair in rounds
# (ROUTE_REPAIR_ROUNDS, below).
set setup_limit [expr {[info exists ::env(ROUTE_REPAIR_ITERATIONS)] ? [list -max_iterations $::env(ROUTE_REPAIR_ITERATIONS)] : {}}]
if {[info exists ::env(SKIP_ROUTE_REPAIR)] && $::env(SKIP_ROUTE_REPAIR)} {
    puts "repair on global routes skipped (SKIP_ROUTE_REPAIR)"
} elseif {[info exists ::env(ROUTE_REPAIR_ROUNDS)]} {
    # REPAIR IN ROUNDS
    # Each round times the global routes from a SPEF of their parasitics, with placement estimates only on the nets
    # that repair changes, and then routes those nets again, incrementally. Repeaters on a long net come out shorter
    # than the global route makes them, so a round repairs what the last one's routes still miss.
    for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
        estimate_parasitics -global_routing -spef_file $::env(BUILD_DIR)/5_1_route_global.round.spef
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(BUILD_DIR)/5_1_route_global.round_$corner.spef
        }
        puts "repair round $round"
        with_crossable_blocks { global_route -start_incremental }
        unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
        read_constraints $::env(FUNC_SDC)
        repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS) {*}$setup_limit
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
        legalise_around_clock
        with_crossable_blocks {
            global_route -end_incremental -congestion_report_file $reports/5_1_route_global.congestion_round$round.rpt
        }
        estimate_parasitics -global_routing
        report_worst_slack -max -digits 1
        report_tns -max -digits 1
        report_worst_slack -min -digits 1
    }
    file delete $::env(BUILD_DIR)/5_1_route_global.round_slow.spef $::env(BUILD_DIR)/5_1_route_global.round_fast.spef
} else {
    # ELECTRICAL REPAIR
    # Repair passes over a net that case analysis holds constant, so the scan enable's case is lifted here too. On
    # run 28/05 its net to the clock gate copies kept 32 slew misses on the global routes with the case held, and
    # one buffer mended them with the case lifted.
    unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    read_constraints $::env(FUNC_SDC)
    global_route -start_incremental
    legalise_around_clock
    global_route -end_incremental -congestion_report_file $reports/5_1_route_global.congestion_design.rpt

    # TIMING REPAIR
    # ROUTE_REPAIR_ITERATIONS, where a level sets it, cuts setup repair off after that many moves, so that paths
    # that no move can mend do not hold it for hours.
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS) {*}$setup_limit -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    global_route -start_incremental
    legalise_around_clock
    global_route -end_incremental -congestion_report_file $reports/5_1_route_global.congestion_timing.rpt
}
check_placement -verbose

# ANTENNAS
repair_antennas -iterations 5
check_antennas -report_file $reports/5_1_route_global.antenna.rpt
global_connect

# TRUNK GUIDES
# Where a level routes its trunk in a stage of its own (CLOCK_TRUNK_LAYERS), the detailed router takes the trunk's
# guides from there. The timer still reads the trunk as routed here, on M4 to M7, so the stage's timing is somewhat
# pessimistic toward the east partitions. Run 26/05 read the trunk's routes back into global routing before repair
# (read_global_route_segments), and its detailed route began with 83,171 violations (14,051 shorts on M2) and still
# had 68,773 halfway through its second iteration, against 48,466 at the start for run 26/04. The cause was not
# traced, and the routes are no longer read back.
if {[info exists ::env(CLOCK_TRUNK_LAYERS)]} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set trunk [dict create]
    set stream [open $::env(BUILD_DIR)/4_2_trunk_route.guides]
    while {[gets $stream line] >= 0} {
        lassign $line name layer via x0 y0 x1 y1 congested to_term jumper
        set net [$block findNet $name]
        if {$net eq "NULL"} { utl::error FLW 32 "trunk net $name is not in the design" }
        if {![dict exists $trunk $name]} {
            foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
            dict set trunk $name 1
        }
        set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] \
            $congested]
        $guide setIsConnectedToTerm $to_term
        $guide setIsJumper $jumper
    }
    close $stream
    puts "trunk guides: [dict size $trunk] nets from 4_2_trunk_route"
}

estimate_parasitics -global_routing
report_design_area
report_stage_timing 5_1_route_global

save_stage 5_1_route_global
