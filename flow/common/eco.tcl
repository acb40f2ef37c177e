source $::env(PROJECT_ROOT)/flow/common/flow.tcl
source $::env(PROJECT_ROOT)/flow/common/blocks.tcl
source $::env(PROJECT_ROOT)/flow/common/swap.tcl

set ::clock_tree_built 1
open_stage 5_2_route_detail.odb

# EXTRACTED WIRES
# Repair reads the routed wires' parasitics, written by the stage before in a session of its own. Nets that
# repair changes are timed without wire until they are routed again, so the setup and hold margins of the
# level apply here too.
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_3_extract.spef
}
report_stage_timing 5_4_eco.before
report_check_types -max_slew -max_capacitance -violators > $reports/5_4_eco.before.electrical.rpt

# REGISTER SWAPS FOR HOLD
# A scan path from one register straight into the next has no combinational cell to swap. Where hold is still
# short there, the launching register takes the next slower threshold, provided every path through its pins has
# setup slack above the guard. On partition run 29/E2 this was u_bist.check_pend[1] into u_scanner.copy_q[91]/SI
# (-0.5 ps after the other swaps, with +0.79 ns of setup at the register's output).
proc swap_launch_for_hold {margin setup_guard} {
    set registers [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
            -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} { dict set registers [get_full_name $inst] 1 }
            break
        }
    }
    set count 0
    foreach name [dict keys $registers] {
        set inst [get_cells $name]
        set slower [threshold_step [get_property $inst ref_name] slower]
        if {$slower eq ""} continue
        set setup 1e30
        foreach pin [get_pins -of_objects $inst] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
        }
        if {$setup < $setup_guard} continue
        swap_cell $inst $slower
        incr count
    }
    puts "swap: $count launching registers one threshold slower,\
        worst hold [format %.1f [worst_slack_ps min]] ps, worst setup [format %.1f [worst_slack_ps max]] ps"
    return $count
}

# REPAIR ONLY WHERE THE ROUTED DATABASE MISSES
# The repair is followed by a new detailed route of every net, which moves timing by tens of picoseconds either
# way: on partition run 25/15 the routed database met setup (+2.6 ps) and hold (+0.3 ps) with no slew or
# capacitance miss, and after 153 changed cells and the new route it read -47.3 ps. A routed database that meets
# setup, hold, slew and capacitance on its extracted wires is therefore kept as it is, fill included. With
# SKIP_ECO_REPAIR = 1 it is kept in any case, and the stage only reports it.
set setup_met [expr {[sta::worst_slack_cmd max] >= 0}]
set hold_met [expr {[sta::worst_slack_cmd min] >= 0}]
set electrical_met [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
puts "eco: setup met $setup_met, hold met $hold_met, slew and capacitance met $electrical_met"
set skip_repair [expr {[info exists ::env(SKIP_ECO_REPAIR)] && $::env(SKIP_ECO_REPAIR)}]

# THRESHOLD SWAPS BEFORE ANY REPAIR
# Where only setup or hold misses, swaps in place may meet both without a new route (flow/common/swap.tcl). On
# partition run 28/08 the routed database read -8.9 ps and hold -1.8 ps, and swaps alone gave +3.3 ps and +0.6 ps.
# Hold met by less than ECO_HOLD_MARGIN is swapped too, since flat timing across the levels reads hold inside a
# block 4 to 6 ps worse than the block alone.
set hold_short [expr {[worst_slack_ps min] < $::env(ECO_HOLD_MARGIN)}]
if {!$skip_repair && $electrical_met && !($setup_met && $hold_met && !$hold_short)} {
    swap_for_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_GUARD) 8
    swap_for_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) 4
    swap_launch_for_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_REGISTER_SETUP_GUARD)
    set setup_met [expr {[sta::worst_slack_cmd max] >= 0}]
    set hold_met [expr {[sta::worst_slack_cmd min] >= 0}]
    puts "eco: after [llength $::swap_lines] swaps, setup met $setup_met, hold met $hold_met"
}
if {$skip_repair} {
    puts "eco: repair skipped (SKIP_ECO_REPAIR), routed database kept"
} elseif {$setup_met && $hold_met && $electrical_met} {
    puts "eco: the routed database meets its limits, kept without repair"
} else {
    # STATE BEFORE REPAIR
    # Fill is taken out so that new and resized cells find room. Each other cell's master is kept, to find the cells
    # that repair adds, resizes or removes.
    remove_fillers
    set block [ord::get_db_block]
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [[$inst getMaster] getName]
    }

    # REPAIR
    # Slew and capacitance first, then setup on every failing endpoint, then hold.
    # The scan enable's case is lifted for the slew repair, as at global routing: on partition run 28/05 its
    # routed net to the clock gate copies reached 527 ps at the gates' SE pins, where the limit is 320 ps.
    with_crossable_blocks { global_route -start_incremental }
    unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    read_constraints $::env(FUNC_SDC)
    set setup_limit [expr {[info exists ::env(ROUTE_REPAIR_ITERATIONS)] \
        ? [list -max_iterations $::env(ROUTE_REPAIR_ITERATIONS)] : {}}]
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$setup_limit -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

    # LEGALISATION
    # Every cell that repair left alone is locked, so that only new and resized cells move.
    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr changed
        }
    }
    foreach name [dict keys $cells_before] {
        if {[$block findInst $name] eq "NULL"} { incr changed }
    }
    detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    with_crossable_blocks { global_route -end_incremental -congestion_report_file $reports/5_4_eco.congestion.rpt }
    puts "eco: $changed cells added, resized or removed"

    # DETAILED ROUTE
    # A router run on the old wires with new guides for the changed nets left shorts everywhere on the partition. The
    # wires are therefore taken off and every net is routed again on its guides.
    if {$changed} {
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr unrouted
            }
        }
        puts "eco: wires taken off $unrouted nets"
        set route_args [list -output_drc $reports/5_4_eco.drc.rpt -output_maze $reports/5_4_eco.maze.log -verbose 1]
        detailed_route {*}$route_args
        set round 0
        while {[check_antennas] && $round < 3} {
            repair_antennas
            detailed_route {*}$route_args
            incr round
        }
    }
    check_antennas -report_file $reports/5_4_eco.antenna.rpt

    # FILL
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
}

report_design_area
save_stage 5_4_eco
