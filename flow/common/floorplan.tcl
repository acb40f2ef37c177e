source $::env(PROJECT_ROOT)/flow/common/flow.tcl

# NETLIST
read_libraries
read_physical_libraries
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints $::env(FUNC_SDC)

# DIE AND CORE
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(MAKE_TRACKS)

# SIZE
set cells 0
set cell_area 0
set macro_area 0
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units**2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilisation %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage 2_1_floorplan
