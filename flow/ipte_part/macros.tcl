source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 2_2_scan.odb

# SRAMS BY KIND
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
set pending {}
set configuration {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend pending $inst }
        fakeram_256x64 { lappend configuration $inst }
    }
}
if {[llength $pending] != 1 || [llength $configuration] != 4} {
    utl::error FLW 10 "expected one pending and four configuration SRAMs, found [llength $pending] and [llength $configuration]"
}
set configuration [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $configuration]

# BANK BASE
# The bank sits on the lowest row whose origin also lies on the M4 track pitch, so that every SRAM pin is on a track.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_pitch [[$tech findLayer M4] getPitch]
set y [$core yMin]
while {$y % $m4_pitch} { incr y $row_height }

# BANK ALONG THE SOUTH EDGE
# All pins are on the left edge. The pending SRAM (523 pins) faces a channel of its own at the west end. The
# configuration SRAMs form two facing pairs: the first of each pair is mirrored (MY) so that its pins face its
# partner's across one shared channel, and the backs of neighbouring SRAMs abut on the site grid.
proc place_sram {inst x y orient} {
    set grid $::site_width
    set origin [$::core xMin]
    set x [expr {$origin + ($x - $origin + $grid - 1) / $grid * $grid}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orient \
        {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($::units)}}]]
    return [$box xMax]
}

set pin_channel [expr {round($::env(PENDING_CHANNEL) * $units / $site_width) * $site_width}]
set pair_channel [expr {round($::env(PAIR_CHANNEL) * $units / $site_width) * $site_width}]

# The bank ends at the east edge of the core, so that every south pin fits in one span west of it, next to the
# pending SRAM's channel. With a span on each side of a centred bank, the fill or the writeback bus crossed the
# bank, and global routing took its wires and their clock nets round it. Each SRAM's origin is rounded up to the
# site grid, so the bank starts one site a macro further west.
set bank $pin_channel
foreach inst [concat $pending $configuration] { incr bank [[$inst getMaster] getWidth] }
incr bank [expr {2 * $pair_channel + [llength [concat $pending $configuration]] * $site_width}]
set x [expr {[$core xMax] - $bank}]
set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width + $pin_channel}]
set channels [list [expr {$x - $pin_channel}] $x]
set x [place_sram [lindex $pending 0] $x $y R0]
foreach {first second} $configuration {
    set x [place_sram $first $x $y MY]
    lappend channels $x [expr {$x + $pair_channel}]
    set x [place_sram $second [expr {$x + $pair_channel}] $y R0]
}

# CHANNEL BLOCKAGES
# Global placement would fill the pin channels with logic and leave no room for the wires and hold buffers of the
# SRAM pins. Soft blockages keep it out, and legalisation may still put repair buffers there.
set bank_top 0
foreach inst [concat $pending $configuration] { set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}] }
foreach {left right} $channels {
    set blockage [odb::dbBlockage_create $block $left [$core yMin] $right $bank_top]
    $blockage setSoft
}
puts "[expr {[llength $channels] / 2}] pin channels kept free of global placement"

check_macros
save_stage 2_3_macros
