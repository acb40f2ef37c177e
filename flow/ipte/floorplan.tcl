source $::env(PROJECT_ROOT)/flow/common/flow.tcl

# NETLIST
read_libraries
read_physical_libraries
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints $::env(FUNC_SDC)

# DIE FROM THE PARTITION
# Two rows of four partitions with the strips around them. The column pitch is the largest multiple of the M7
# strap pitch whose channel is no wider than CHANNEL_MAX; the row channel is ROW_CHANNEL.
set part [[ord::get_db] findMaster ipte_part]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$part getWidth] / double($units)}]
set height [expr {[$part getHeight] / double($units)}]
set strap_pitch $::env(M7_STRAP_PITCH)
set pitch [expr {floor(($width + $::env(CHANNEL_MAX)) / $strap_pitch) * $strap_pitch}]
set margin $::env(CORE_MARGIN)
set die_width [expr {2 * $margin + $::env(WEST_STRIP) + 3 * $pitch + $width + $::env(EAST_STRIP)}]
set die_height [expr {2 * $margin + $::env(SOUTH_STRIP) + 2 * $height + $::env(ROW_CHANNEL) + $::env(NORTH_STRIP)}]
set die_width [expr {ceil($die_width / 0.054) * 0.054}]
set die_height [expr {ceil($die_height / 0.27) * 0.27}]
puts [format "partition %.3f x %.3f um, column pitch %.3f um, die %.3f x %.3f um" $width $height $pitch $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

save_stage 2_1_floorplan
