source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 2_3_macros.odb

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set block [ord::get_db_block]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]

# CORE CLOCK
# core_clk enters from the chip spine at the southwest corner, beside the start of the trunk in the south strip.
place_pin -pin_name core_clk -layer $::env(PIN_LAYER_WEST) -location [list 0 $::env(CLOCK_PIN_Y)] \
    -pin_size {0.384 0.024} -force_to_die_boundary

# WEST EDGE
# The register ring, the ring clock, both resets and the test pins.
set_io_pin_constraint -region left:* -pin_names [port_names {ring_* core_rst_n test_mode scan_*}]

# SOUTH EDGE
set_io_pin_constraint -region bottom:* -pin_names [port_names {axi_a* axi_b* axi_w* msg_*}]

# The read channel sits at the middle of the south edge, so that the fill registers behind it lie midway between
# the partitions they feed. Placed by connection, these pins went to the east end (x = 2 to 686 um, median 628), and
# fill data then ran up to 660 um to the north row's relays.
set_io_pin_constraint -region bottom:$::env(AXI_READ_PIN_SPAN) -pin_names [port_names {axi_r*}]

# NORTH EDGE
# The offers and responses of each partition's eight cores lie above that partition's column, so the south row's
# wires cross the north row straight up on M7.
foreach inst [$block getInsts] {
    if {![regexp {^u_part_(\d+)$} [$inst getName] -> part]} continue
    set box [$inst getBBox]
    set first [expr {8 * $part}]
    set last [expr {8 * $part + 7}]
    set pins {}
    for {set core $first} {$core <= $last} {incr core} {
        for {set bit 0} {$bit < 20} {incr bit} { lappend pins "cpu_offer\[[expr {20 * $core + $bit}]\]" }
        for {set bit 0} {$bit < 2} {incr bit} { lappend pins "cpu_resp\[[expr {2 * $core + $bit}]\]" }
    }
    set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]] \
        -pin_names $pins
}

# PLACEMENT BY CONNECTION
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_pins -hor_layers $::env(PIN_LAYER_WEST) -ver_layers $::env(PIN_LAYER) -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}

save_stage 2_4_pins
