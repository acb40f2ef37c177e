source $::env(PROJECT_ROOT)/flow/common/flow.tcl
source $::env(PROJECT_ROOT)/flow/common/blocks.tcl

set ::clock_tree_built 1
open_stage 4_1_cts.odb

# TRUNK NETS
# The trunk and the tap gates' feeds are the long clock nets that the tree stage placed and fixed. They are routed
# here alone on CLOCK_TRUNK_LAYERS, and the detailed router takes their guides from here. The clock layer
# range of global routing applies to every clock net that drives no register, and held to M6 and M7 it gave each of
# the 2,172 links under 20 um between delay cells a via stack from M1 to M6.
set block [ord::get_db_block]
set span_limit [expr {$::env(CLOCK_TRUNK_SPAN) * [$block getDbUnitsPerMicron]}]
set trunk {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $span_limit} continue
    set fixed 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} { set fixed 0 }
    }
    if {$fixed} { lappend trunk [$net getName] }
}
puts "trunk: [llength $trunk] nets of at least $::env(CLOCK_TRUNK_SPAN) um"
if {![llength $trunk]} {
    utl::error FLW 30 "no clock net of at least $::env(CLOCK_TRUNK_SPAN) um is driven by a fixed cell"
}

# GLOBAL ROUTE OF THE TRUNK
set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_nets_to_route $trunk
pin_access
with_crossable_blocks { global_route -verbose }

# GUIDES
set guides [open $::env(BUILD_DIR)/4_2_trunk_route.guides w]
foreach name $trunk {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        puts $guides [list $name [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] \
            [$guide isJumper]]
    }
}
close $guides
