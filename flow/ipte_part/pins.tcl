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
# Messages, fill reads and data, writebacks, control, BIST and scan face the top's south strip and the SRAM bank.
# The per-core enables come from the register file in the south strip, so they join the controls here.
set south [port_names {msg_* fill_* rd_* wb_* cpu_enable* flush_* bist_* scan_* core_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names $south

# NORTH EDGE
# Offers and accepts face the CPU interface at the top's north edge.
set north [port_names {cpu_offer* cpu_epoch* acc_*}]
set_io_pin_constraint -region top:* -pin_names $north

# PLACEMENT BY CONNECTION
# A rough placement of the cells without pins gives place_pins its targets; the cells are unplaced again after.
global_placement -skip_io -density $::env(PLACE_DENSITY)
place_pins -hor_layers M4 -ver_layers $::env(PIN_LAYER) -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}

save_stage 2_4_pins
