source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 2_3_macros.odb

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# CLOCK PIN
# The clock pin sits at the centre of the south edge, where the top's clock tap ends.
set width $::env(DIE_WIDTH)
place_pin -pin_name core_clk -layer $::env(PIN_LAYER) -location [list [expr {$width / 2}] 0] \
    -pin_size {0.024 0.384} -force_to_die_boundary

# SOUTH EDGE
# Messages, fill reads and data, writebacks, control, BIST and scan face the top's south strip. The SRAM bank
# blocks M1 to M4 along most of the edge, and pins below it overflowed global routing there, so the pins sit in the
# two spans beside the bank and its pin channels: writebacks, messages, fill reads and scan on the west, next to the
# pending SRAM's channel, and fill data, flush, BIST and the per-core enables on the east.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set bank_left [$core xMax]
set bank_right [$core xMin]
set bank_boxes [lmap blockage [[ord::get_db_block] getBlockages] { $blockage getBBox }]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend bank_boxes [$inst getBBox] }
}
foreach box $bank_boxes {
    set bank_left [expr {min($bank_left, [$box xMin])}]
    set bank_right [expr {max($bank_right, [$box xMax])}]
}
set west_span [format "%.3f-%.3f" [expr {[$core xMin] / double($dbu)}] [expr {($bank_left - 2 * $dbu) / double($dbu)}]]
set east_span [format "%.3f-%.3f" [expr {($bank_right + 2 * $dbu) / double($dbu)}] [expr {[$core xMax] / double($dbu)}]]
set west [port_names {wb_* msg_* rd_* scan_* core_rst_n}]
set east [port_names {fill_* cpu_enable* flush_* bist_*}]
set_io_pin_constraint -region bottom:$west_span -pin_names $west
set_io_pin_constraint -region bottom:$east_span -pin_names $east
puts "south pins: [llength $west] in $west_span um, [llength $east] in $east_span um"

# NORTH EDGE
# Offers and accepts face the CPU interface at the top's north edge.
set north [port_names {cpu_offer* cpu_epoch* acc_*}]
set_io_pin_constraint -region top:* -pin_names $north

# PLACEMENT BY CONNECTION
# A rough placement of the cells without pins gives place_pins its targets; the cells are unplaced again after.
global_placement -skip_io -density $::env(PLACE_DENSITY)
# About 300 pins share each span beside the bank, so neighbouring pins may stand on adjacent tracks.
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}

save_stage 2_4_pins
