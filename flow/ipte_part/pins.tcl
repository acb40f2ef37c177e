source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 2_3_macros.odb

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# SOUTH EDGE
# Messages, fill reads and data, writebacks, control, BIST and scan face the top's south strip. The SRAM bank
# blocks M1 to M4 from the east edge to the pending SRAM's channel, so every south pin sits in the span west of
# it, where the fill registers and the writeback buffers lie between their pins and the pending SRAM.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set bank_left [$core xMax]
set bank_boxes [lmap blockage [[ord::get_db_block] getBlockages] { $blockage getBBox }]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend bank_boxes [$inst getBBox] }
}
foreach box $bank_boxes { set bank_left [expr {min($bank_left, [$box xMin])}] }
set span_right [expr {$bank_left - 2 * $dbu}]
set span [format "%.3f-%.3f" [expr {[$core xMin] / double($dbu)}] [expr {$span_right / double($dbu)}]]

# CLOCK PIN
# The clock pin sits in the middle of the pending SRAM's channel, the one gap in the bank through which M1 to M4
# reach the logic. The top's clock tap ends at it wherever it lies.
foreach box $bank_boxes {
    if {[$box xMin] == $bank_left} { set clock_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] }
}
place_pin -pin_name core_clk -layer $::env(PIN_LAYER) -location [list $clock_x 0] \
    -pin_size {0.024 0.384} -force_to_die_boundary

set south [port_names {fill_* msg_* rd_* scan_* core_rst_n wb_* cpu_enable* flush_* bist_*}]
set_io_pin_constraint -region bottom:$span -pin_names $south
puts "south pins: [llength $south] in $span um"

# NORTH EDGE
# Offers and accepts face the CPU interface at the top's north edge.
set north [port_names {cpu_offer* cpu_epoch* acc_*}]
set_io_pin_constraint -region top:* -pin_names $north

# PLACEMENT BY CONNECTION
# A rough placement of the cells without pins gives place_pins its targets; the cells are unplaced again after.
global_placement -skip_io -density $::env(PLACE_DENSITY)
# Over 600 pins share the span beside the bank, so neighbouring pins may stand on adjacent tracks.
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}

# PIN SPAN KEEP-OUT
# Every input gets its port buffer and two or three hold buffers next to its pin. Beside the fill data pins that
# came to over 700 cells, which left global routing with overflow after all its extra iterations. A soft blockage
# over the rows beside the span keeps global placement out and leaves that room to the buffers.
set keepout [expr {round($::env(PIN_KEEPOUT) * $dbu)}]
set blockage [odb::dbBlockage_create [ord::get_db_block] [$core xMin] [$core yMin] $span_right [expr {[$core yMin] + $keepout}]]
$blockage setSoft

save_stage 2_4_pins
