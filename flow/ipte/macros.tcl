source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 2_2_scan.odb

# PARTITIONS
# u_part_0 to u_part_3 form the south row, west to east, and u_part_4 to u_part_7 the north row above them.
set block [ord::get_db_block]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set parts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ipte_part"} { lappend parts $inst }
}
if {[llength $parts] != 8} {
    utl::error FLW 11 "expected eight partitions, found [llength $parts]"
}
set width [[[lindex $parts 0] getMaster] getWidth]
set height [[[lindex $parts 0] getMaster] getHeight]

# COLUMN PITCH
# The pitch is the largest multiple of the M7 strap pitch that keeps the channel within CHANNEL_MAX. The strap
# pitch is itself a multiple of the site width and of the M7 track pitch, so every copy sees the same landings.
set strap_pitch [expr {round($::env(M7_STRAP_PITCH) * $units)}]
set pitch [expr {($width + round($::env(CHANNEL_MAX) * $units)) / $strap_pitch * $strap_pitch}]
puts [format "partition %.3f x %.3f um, column pitch %.3f um, channel %.3f um" \
    [expr {$width / double($units)}] [expr {$height / double($units)}] \
    [expr {$pitch / double($units)}] [expr {($pitch - $width) / double($units)}]]

# ROWS
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# PIN TRACKS
# A partition's pins lie on its own tracks, and both levels start their tracks at the die origin. Each copy
# therefore stands on a common multiple of the site width and of the track pitch of every layer that carries its
# pins. A copy off the top's M5 tracks left the detailed router no access point on its pins (DRT-0073).
proc gcd {a b} { expr {$b ? [gcd $b [expr {$a % $b}]] : $a} }
proc lcm {a b} { expr {$a / [gcd $a $b] * $b} }
set x_grid $site_width
set y_grid $row_height
set pin_layers {}
foreach mterm [[[lindex $parts 0] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict set pin_layers [[$box getTechLayer] getName] 1 }
    }
}
foreach name [dict keys $pin_layers] {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {[$layer getDirection] eq "VERTICAL"} {
        set x_grid [lcm $x_grid [$layer getPitch]]
    } else {
        set y_grid [lcm $y_grid [$layer getPitch]]
    }
}
if {$pitch % $x_grid} {
    utl::error FLW 12 "column pitch [expr {$pitch / double($units)}] um is off the pin grid of [expr {$x_grid / double($units)}] um"
}
puts [format "partition pins on %s, copies on a grid of %.3f x %.3f um" [join [dict keys $pin_layers] ", "] \
    [expr {$x_grid / double($units)}] [expr {$y_grid / double($units)}]]

# The west strip rounds up, since the die leaves room at the east edge, and the rows round down.
set x [expr {([$core xMin] + round($::env(WEST_STRIP) * $units) + $x_grid - 1) / $x_grid * $x_grid}]
set south [expr {([$core yMin] + round($::env(SOUTH_STRIP) * $units)) / $y_grid * $y_grid}]
set north [expr {($south + $height + round($::env(ROW_CHANNEL) * $units)) / $y_grid * $y_grid}]

foreach part $parts {
    regexp {(\d+)$} [$part getName] -> index
    $part setOrient R0
    $part setLocation [expr {$x + ($index % 4) * $pitch}] [expr {$index < 4 ? $south : $north}]
    $part setPlacementStatus FIRM
}
puts [format "south row at %.3f um, north row at %.3f um, north strip %.3f um, east strip %.3f um" \
    [expr {$south / double($units)}] [expr {$north / double($units)}] \
    [expr {([$core yMax] - $north - $height) / double($units)}] \
    [expr {([$core xMax] - $x - 3 * $pitch - $width) / double($units)}]]

# COLUMN CHANNELS
# At placement the repair buffers of the wires between the rows stood in the column channels, the only sites
# between them, and global routing then ran those wires through the channels to reach the buffers (about 400 at
# mid-height in a 6 um channel), while M7 over the partitions, their straight way across, carried 5% of its
# tracks. The channels take no cells, so the wires cross on M7.
# The row channel stays open where it meets them.
for {set column 1} {$column < 4} {incr column} {
    set left [expr {$x + ($column - 1) * $pitch + $width}]
    set right [expr {$x + $column * $pitch}]
    foreach bottom [list $south $north] {
        odb::dbBlockage_create $block $left $bottom $right [expr {$bottom + $height}]
    }
}

check_macros
save_stage 2_3_macros
