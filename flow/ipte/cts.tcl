source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 3_5_place_late.odb

set db [ord::get_db]
set block [ord::get_db_block]
set units [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} { expr {round($value * $::units)} }
proc microns {value} { expr {$value / double($::units)} }

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which fits M2. The trunk and the trees are routed on M4 to M7,
# so they are balanced with the resistance of M5.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# PARTITION LATENCY
# Each view gives the earliest and latest arrival at the partition's registers as min and max clock tree paths,
# and the top's registers are clocked at the partition pins plus the midpoint of the two. A view written before
# the partition has a tree gives a minimum of zero: its arcs carry no latency and its clock pin carries the whole
# unbuffered clock net. No buffer can drive that within its limits, and a balance against it holds at one corner
# only, so the stage stops.
proc view_latency {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first {pin("core_clk")} $text]
    if {$start < 0} {
        utl::error FLW 21 "$file has no core_clk pin"
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set latency {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
        if {![regexp $pattern $body -> value]} {
            utl::error FLW 22 "$file gives no ${kind}_clock_tree_path for core_clk"
        }
        dict set latency $kind $value
    }
    if {[dict get $latency min] <= 0} {
        utl::error FLW 23 "$file has no clock tree (clock tree paths [dict get $latency min] to [dict get $latency max] ps): write the views from the partition's tree"
    }
    return $latency
}

# Arrivals are balanced on the sum of the slow corner's late and the fast corner's early arrival. A delay chain
# and a length of wire scale differently between the corners, so a balance at one corner alone leaves the other
# skewed by up to 30 ps; on the sum, the error is split evenly between the two.
set views {}
set part_latency 0.0
foreach corner {slow fast} {
    dict set views $corner [view_latency $::env(PART_BUILD)/ipte_part_$corner.lib]
    set middle [expr {([dict get $views $corner min] + [dict get $views $corner max]) / 2.0}]
    set part_latency [expr {$part_latency + $middle}]
    puts [format "partition tree at the %s corner %.1f to %.1f ps, top registers at the pins plus %.1f ps" \
        $corner [dict get $views $corner min] [dict get $views $corner max] $middle]
}

# CORE CLOCK SINKS
# Every load of the port's net moves to the trunk: partition clock pins, the top's flops and its clock gates.
set clock_net [[$block findBTerm core_clk] getNet]
set part_pins {}
set flop_pins {}
set gate_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend part_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend flop_pins $iterm
    }
    $iterm disconnect
}
puts "core_clk: [llength $part_pins] partitions, [llength $flop_pins] flops, [llength $gate_pins] clock gates"

# TRUNK LEVELS
# The spine leaves the corner at the pin's height and rises to the middle of the south strip at the last column,
# where the column nodes stand. The row nodes stand in the middle of the row channel and the north nodes in the
# middle of the north strip, above each column's partition clock pin.
set south_row [$core yMax]
set north_row [$core yMin]
foreach iterm $part_pins {
    set box [[$iterm getInst] getBBox]
    set south_row [expr {min($south_row, [$box yMin])}]
    set north_row [expr {max($north_row, [$box yMin])}]
}
set south_top $south_row
set north_top $north_row
set columns {}
foreach iterm $part_pins {
    set box [[$iterm getInst] getBBox]
    if {[$box yMin] == $south_row} {
        set south_top [expr {max($south_top, [$box yMax])}]
        lassign [$iterm getAvgXY] found x y
        lappend columns $x
    } else {
        set north_top [expr {max($north_top, [$box yMax])}]
    }
}
set columns [lsort -integer $columns]
set spine_y [expr {([$core yMin] + $south_row) / 2}]
set row_y [expr {($south_top + $north_row) / 2}]
set north_y [expr {($north_top + [$core yMax]) / 2}]
puts [format "trunk: spine at %.2f um, row nodes at %.2f um, north nodes at %.2f um, columns at %s um" \
    [microns $spine_y] [microns $row_y] [microns $north_y] [join [lmap x $columns { format %.2f [microns $x] }] ", "]]

# TRUNK CELLS
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUF)]
set tap_master [$db findMaster $::env(CTS_TAP_BUF)]
set trunk_cells {}

proc add_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    return $net
}

# A run goes first along x and then along y, with repeaters no further apart than CTS_TRUNK_DISTANCE. The last
# repeater stands at the end point.
proc add_run {name input x0 y0 x1 y1} {
    set dx [expr {abs($x1 - $x0)}]
    set length [expr {$dx + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / double([um $::env(CTS_TRUNK_DISTANCE)]))))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$along <= $dx} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
        }
        set net [add_buffer ${name}_$step $::trunk_master $x $y $net]
    }
    return $net
}

# A spine runs east to the last column, with repeaters no further apart than CTS_TRUNK_DISTANCE, and its last
# repeater is that column's node. Every other column's node is a buffer hung on the spine where it passes the
# column. The last column is then reached over the fewest stages, and the earlier nodes are balanced by delay.
proc add_spine {name input x y spine_y columns} {
    set start [llength $::trunk_cells]
    set last [add_run $name $input $x $y [lindex $columns end] $spine_y]
    set repeaters [lrange $::trunk_cells $start end]
    set nodes {}
    foreach column [lrange $columns 0 end-1] {
        set net $input
        foreach inst $repeaters {
            if {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2 > $column} break
            set net [[$inst findITerm Y] getNet]
        }
        lappend nodes $column [add_buffer ${name}_node_[expr {[llength $nodes] / 2}] $::trunk_master $column $spine_y $net]
    }
    lappend nodes [lindex $columns end] $last
    return $nodes
}

# ROOTS
# Two root buffers stand beside the pin, one for the spine to the partition pins and one for the spine to the
# top's taps, so that neither drives the other's first run. The offset between the partition registers and the
# top's registers is set once, by a delay in front of the root whose spine is early.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [expr {[$core xMin] + [um 1.0]}]
set entry_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set part_root [add_buffer clk_root_part $trunk_master $entry_x $entry_y $clock_net]
set part_entry [[lindex $trunk_cells end] findITerm A]
set top_root [add_buffer clk_root_top $trunk_master $entry_x [expr {$entry_y + [um 1.0]}] $clock_net]
set top_entry [[lindex $trunk_cells end] findITerm A]

# PARTITION SPINE
# Each column node feeds the south partition and a riser to the row node. The riser crosses the south partition
# on M7 and has no repeater, since no cell can stand over a partition. The row node drives the north partition's
# pin, a few microns away, so that the pin's 24 fF does not hang at the end of the riser, and that pin's delay is
# trimmed in front of it. A south pin has a leaf buffer of its own for that, beside the pin.
set nodes {}
set column 0
foreach {x column_net} [add_spine clk_part $part_root $entry_x $entry_y $spine_y $columns] {
    dict set nodes south $column $column_net
    dict set nodes north $column [add_buffer clk_part_row_$column $trunk_master $x $row_y $column_net]
    dict set nodes entry $column [[lindex $trunk_cells end] findITerm A]
    incr column
}

set leaves {}
foreach iterm $part_pins {
    lassign [$iterm getAvgXY] found x y
    set column [lsearch -exact $columns $x]
    if {$column < 0} {
        utl::error FLW 25 "[$iterm getName /] is not above a trunk column ([join $columns {, }])"
    }
    set name [[$iterm getInst] getName]
    if {[[[$iterm getInst] getBBox] yMin] == $south_row} {
        $iterm connect [add_buffer clk_leaf_$name $trunk_master $x [expr {$y - [um 2.0]}] [dict get $nodes south $column]]
        dict set leaves $name [[lindex $trunk_cells end] findITerm A]
    } else {
        $iterm connect [dict get $nodes north $column]
        dict set leaves $name [dict get $nodes entry $column]
    }
}

# TOP SPINE
# The same spine, with risers from each column node to a row node in the row channel and on to a north node in
# the north strip. Each node is a tap point.
set taps {}
set column 0
foreach {x column_net} [add_spine clk_top $top_root $entry_x [expr {$entry_y + [um 1.0]}] $spine_y $columns] {
    set row_net [add_buffer clk_top_row_$column $trunk_master $x $row_y $column_net]
    set north_net [add_buffer clk_top_north_$column $trunk_master $x $north_y $row_net]
    dict set taps south_$column [list $x $spine_y $column_net]
    dict set taps row_$column [list $x $row_y $row_net]
    dict set taps north_$column [list $x $north_y $north_net]
    incr column
}

# TRUNK WIRES
# The trunk runs up to 900 um from the corner on default wires. A rule of double spacing on M4 to M7 was tried
# first: global routing then counted each trunk net at 200 tracks in every cell of its path, so each riser over a
# south partition overflowed by about 200 along its whole length, and the first pass fell from 189,932 to 171,188
# of overflow with the rules taken off all 774 nets that had one. The kit's deck allows no even multiple of the
# minimum width on M4 to M7, so a wider rule is no way out.

# CLOCK GATE COPIES
# A clock gate whose registers lie nearest to more than one tap point gets a copy for each further tap point, and
# each copy takes the registers nearest to it. The tree builder otherwise copies such a gate itself, and the copy's
# registers were left on one unbuffered net.
proc nearest_tap {x y} {
    set best ""
    dict for {tap point} $::taps {
        lassign $point tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}

set copies {}
foreach iterm $gate_pins {
    set gate [$iterm getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set by_tap {}
    foreach load [$gated getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        dict lappend by_tap [nearest_tap $x $y] $load
    }
    foreach tap [lrange [dict keys $by_tap] 1 end] {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$tap]
        foreach pin {ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block [$gated getName]_$tap]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set xs {}
        set ys {}
        foreach load [dict get $by_tap $tap] {
            $load disconnect
            $load connect $net
            lassign [$load getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $copy setPlacementStatus PLACED
        lappend copies [$copy findITerm CLK]
    }
}
lappend gate_pins {*}$copies
puts "[llength $copies] clock gate copies"

# TAPS
# Each top register joins the nearest tap point, and each clock gate the tap point nearest the middle of its
# registers, where the tree builder will move it. Flops and clock gates get separate tap nets: a gated branch
# arrives later by the gate and its own tree, and is trimmed on its own.
proc place_of {iterm} {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return [lrange [$iterm getAvgXY] 1 2]
    }
    set x 0
    set y 0
    set count 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr count
    }
    if {!$count} { return [lrange [$iterm getAvgXY] 1 2] }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# A clock gate with many registers gets a tap of its own, so that its clock pin is not one more leaf of the
# shared gate tree: that tree, the gate and the gate's own tree in a row made it the latest branch of the top.
proc gated_count {iterm} {
    llength [lmap load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] { expr {[$load isInputSignal] ? 1 : [continue]} }]
}

proc add_tap {name x y node iterms} {
    set net [add_buffer $name $::tap_master $x $y $node]
    dict set ::tap_entries [[lindex $::trunk_cells end] findITerm A] 1
    foreach iterm $iterms { $iterm connect $net }
    lappend ::tree_nets $net
    puts [format "tap %-24s %5d sinks" $name [llength $iterms]]
}

set tree_nets {}
set tap_entries {}
foreach kind {flop gate} pins [list $flop_pins $gate_pins] {
    set members {}
    foreach iterm $pins {
        lassign [place_of $iterm] x y
        set best ""
        dict for {tap point} $taps {
            lassign $point tap_x tap_y
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tap
                set best_distance $distance
            }
        }
        dict lappend members $best $iterm
        if {$kind eq "gate"} {
            puts [format "gate %-50s at %.1f %.1f um to tap %s" [[$iterm getInst] getName] [microns $x] [microns $y] $best]
        }
    }
    dict for {tap iterms} $members {
        lassign [dict get $taps $tap] x y node
        set shared {}
        set own 0
        foreach iterm $iterms {
            if {$kind eq "gate" && [gated_count $iterm] >= $::env(CTS_GATE_TAP_SINKS)} {
                add_tap clk_tap_${tap}_gate_[incr own] $x $y $node [list $iterm]
            } else {
                lappend shared $iterm
            }
        }
        if {[llength $shared]} { add_tap clk_tap_${tap}_$kind $x $y $node $shared }
    }
}
foreach iterm $gate_pins {
    lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
}

# RING CLOCK
set ring_net [[$block findBTerm ring_clk] getNet]
lappend tree_nets $ring_net
foreach iterm [$ring_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend tree_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
}
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
global_connect

# REGISTER TREES
# Only the tap nets, the gated nets and the ring clock get trees; the trunk stays as placed. The trees' nets take
# default wires, as the trunk does (TRUNK WIRES).
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets { $net getName }]] -sink_clustering_enable -apply_ndr none \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)

# BALANCE WIRES
# The trees are built on the resistance of M5, but the trunk is balanced and measured on its own wire, M6 and M7.
# On M5 its resistance would read half as high again, and the delay chains of the near partitions would then match
# a far pin that arrives earlier once routed. The register trees below the taps read somewhat fast on this wire.
lassign $::env(CTS_TRUNK_WIRE) h_resistance h_capacitance v_resistance v_capacitance
set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
    -v_resistance $v_resistance -v_capacitance $v_capacitance
estimate_parasitics -placement

# GROUPS
# Each flop tap and each clock gate is trimmed by the mean arrival at the registers of its tree. The groups are
# read from the built trees, because the tree builder clones clock gates with many registers and shares the
# registers out between the copies by place.
proc tree_sinks {net} {
    set registers {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } elseif {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend gates $iterm }
            } else {
                lappend registers $iterm
            }
        }
    }
    list $registers $gates
}

set groups {}
set tap_groups {}
# The tree builder also clones a tap buffer along with its clock gate and hangs the copy on the tap point's
# net, so every buffer on a tap point's net is taken as a tap.
set spine_cells {}
foreach inst $trunk_cells { dict set spine_cells $inst 1 }
foreach entry [dict keys $tap_entries] { dict unset spine_cells [$entry getInst] }
set tap_entries {}
foreach point [dict values $taps] {
    foreach iterm [[lindex $point 2] getITerms] {
        if {![$iterm isInputSignal] || [dict exists $spine_cells [$iterm getInst]]} continue
        dict set tap_entries $iterm 1
        if {[$iterm getInst] ni $trunk_cells} { lappend trunk_cells [$iterm getInst] }
    }
}

foreach entry [dict keys $tap_entries] {
    lassign [tree_sinks [[[$entry getInst] findITerm Y] getNet]] registers gates
    if {[llength $registers]} {
        dict set groups $entry $registers
        dict set tap_groups $entry [list $entry]
    }
    foreach gate $gates {
        lassign [tree_sinks [[[$gate getInst] findITerm GCLK] getNet]] gated
        if {[llength $gated]} {
            dict set groups $gate $gated
            dict lappend tap_groups $entry $gate
        }
    }
}
set grouped [tcl::mathop::+ {*}[lmap members [dict values $groups] { llength $members }]]
puts "[dict size $groups] groups of $grouped registers"

# ARRIVALS
proc sta_pin {iterm} {
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 24 "no timing pin for [$iterm getName /]" }
    return $pin
}

# Slow corner's latest plus fast corner's earliest rising arrival, in ps
proc arrival {iterm} {
    set pin [sta_pin $iterm]
    expr {[get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
    expr {$sum / [llength $iterms]}
}

# What each leaf and group lacks: the partition pins are brought to the latest of them, and the top's groups to
# that plus the partition latency, or all to the latest top group if that is later.
proc shortfalls {} {
    set parts {}
    dict for {name entry} $::leaves {
        dict set parts $entry [arrival [[$::block findInst $name] findITerm core_clk]]
    }
    set groups {}
    dict for {entry members} $::groups { dict set groups $entry [mean_arrival $members] }
    if {![info exists ::target]} {
        set ::target [expr {max([tcl::mathfunc::max {*}[dict values $parts]] + $::part_latency, \
            [tcl::mathfunc::max {*}[dict values $groups]])}]
    }
    set short {}
    dict for {entry time} $parts { dict set short $entry [expr {$::target - $::part_latency - $time}] }
    dict for {entry time} $groups { dict set short $entry [expr {$::target - $time}] }
    return $short
}

# DELAY CHAINS
# A chain of small buffers goes in front of the given pins of one net. Its links stand in a row beside the first
# pin, and every round of chains is legalised before the arrivals are measured again, since cells that
# legalisation moves far take their wires with them.
set delay_cells {}
set legal_delays 0
proc add_delay {pins count} {
    set first [lindex $pins 0]
    lassign [$first getAvgXY] found x y
    set x [expr {max($x, [$::core xMin] + [um 10.0])}]
    for {set step 0} {$step < $count} {incr step} {
        set name clk_delay_[llength $::delay_cells]
        set net [expr {[llength $pins] > 1 ? [list -net [[$first getNet] getName]] : {}}]
        insert_buffer -buffer_cell $::env(CTS_DELAY_BUF) {*}$net \
            -load_pins [lmap pin $pins { get_full_name [sta_pin $pin] }] \
            -location [list [microns [expr {$x - ($step % 20) * [um 0.5]}]] [microns $y]] \
            -buffer_name $name -net_name $name
        lappend ::delay_cells [[[$first getNet] getFirstOutput] getInst]
    }
}

# A link's delay grows where legalisation spreads a chain, so each round fills four fifths of a shortfall.
proc links {delay need} { expr {$need > 0 ? int(floor(0.8 * $need / $delay)) : 0} }

# CLOCK CELLS
# From here on the clock cells are locked whenever cells are legalised, so that repair buffers do not push them
# off their loads. Only the delay cells added since the last round move while the chains are trimmed.
proc legalise_new_delays {} {
    set new {}
    foreach inst [lrange $::delay_cells $::legal_delays end] { dict set new $inst 1 }
    set locked {}
    foreach inst [clock_cells] {
        if {![dict exists $new $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set ::legal_delays [llength $::delay_cells]
}

# BALANCE
# The share that every top group lacks goes in at the start of the top spine, and the share that every partition
# pin lacks at the start of the partition spine. The target is then fixed, and with the delay of a link as
# measured, the rest of each leaf's, each tap's and each clock gate's shortfall goes in at it. The chains are
# trimmed until no leaf or group lacks more than three quarters of a link, so that none is pushed past the target.
proc link_delay {} {
    set sum 0.0
    foreach inst $::delay_cells {
        set sum [expr {$sum + [arrival [$inst findITerm Y]] - [arrival [$inst findITerm A]]}]
    }
    expr {[llength $::delay_cells] ? max($sum / [llength $::delay_cells], 1.0) : $::env(CTS_DELAY_ESTIMATE)}
}

set short [shortfalls]
puts [format "balance target %.1f ps, slow and fast added" $target]
foreach {entry need} [lrange [lsort -stride 2 -index 1 -real $short] 0 9] {
    puts [format "  %-60s short %7.1f ps" [$entry getName /] $need]
}
set delay $::env(CTS_DELAY_ESTIMATE)
set top_short [tcl::mathfunc::min {*}[lmap entry [dict keys $groups] { dict get $short $entry }]]
set part_short [tcl::mathfunc::min {*}[lmap entry [dict values $leaves] { dict get $short $entry }]]
add_delay [list $top_entry] [links $delay $top_short]
add_delay [list $part_entry] [links $delay $part_short]

legalise_new_delays
estimate_parasitics -placement
set delay [link_delay]
unset target
set short [shortfalls]
puts [format "spines delayed: target %.1f ps, link %.1f ps" $target $delay]
dict for {name entry} $leaves {
    add_delay [list $entry] [links $delay [dict get $short $entry]]
}
dict for {entry members} $tap_groups {
    set members [lmap member $members { expr {[dict exists $short $member] ? $member : [continue]} }]
    if {![llength $members]} continue
    set tap_short [expr {max(0.0, [tcl::mathfunc::min {*}[lmap member $members { dict get $short $member }]])}]
    add_delay [list $entry] [links $delay $tap_short]
    foreach member $members {
        if {$member ne $entry} {
            add_delay [list $member] [links $delay [expr {[dict get $short $member] - $tap_short}]]
        }
    }
}

for {set pass 1} {$pass <= $::env(CTS_TRIM_PASSES)} {incr pass} {
    legalise_new_delays
    estimate_parasitics -placement
    set delay [link_delay]
    set short [shortfalls]
    set trimmed 0
    foreach {entries start} [list [dict values $leaves] $part_entry [dict keys $groups] $top_entry] {
        set shared [links $delay [tcl::mathfunc::min {*}[lmap entry $entries { dict get $short $entry }]]]
        add_delay [list $start] $shared
        foreach entry $entries {
            set need [expr {[dict get $short $entry] - $shared * $delay}]
            if {$need > 0.75 * $delay} {
                add_delay [list $entry] [expr {max(1, [links $delay $need])}]
                incr trimmed
            }
        }
        incr trimmed [expr {$shared > 0}]
    }
    puts [format "trim %d: target %.1f ps, link %.1f ps, %d trimmed, %d delay cells" \
        $pass $target $delay $trimmed [llength $delay_cells]]
    if {!$trimmed} break
}

# TRUNK PROTECTION
# Repair must neither resize nor buffer the trunk, its taps or the delay chains. The delay cells get their supplies
# first, because global_connect skips a cell that is marked do not touch.
legalise_new_delays
global_connect
foreach inst [concat $trunk_cells $delay_cells] {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
}
$clock_net setDoNotTouch 1

# TREE REPORT
proc spread {values} {
    set values [lsort -real $values]
    list [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_tree {file} {
    set handle [open $file w]
    puts $handle "core_clk insertion from the corner entry (ps): slow corner latest rising, fast corner earliest rising"
    dict for {corner view} $::views {
        puts $handle [format "partition tree at the %s corner from its view: %.1f to %.1f ps" $corner \
            [dict get $view min] [dict get $view max]]
    }
    puts $handle ""
    puts $handle [format "%-28s %8s %8s" pin slow fast]
    set pins {slow {} fast {}}
    foreach name [lsort [dict keys $::leaves]] {
        set pin [sta_pin [[$::block findInst $name] findITerm core_clk]]
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        dict lappend pins slow $slow
        dict lappend pins fast $fast
        puts $handle [format "%-28s %8.1f %8.1f" [get_full_name $pin] $slow $fast]
    }
    set registers {slow {} fast {}}
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks core_clk]] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        dict lappend registers slow [get_property $pin arrival_max_rise]
        dict lappend registers fast [get_property $pin arrival_min_rise]
    }
    foreach corner {slow fast} {
        lassign [spread [dict get $pins $corner]] pin_low pin_high
        lassign [spread [dict get $registers $corner]] low high mean
        set view [dict get $::views $corner]
        set part_low [expr {$pin_low + [dict get $view min]}]
        set part_high [expr {$pin_high + [dict get $view max]}]
        puts $handle ""
        puts $handle "$corner corner"
        puts $handle [format "  partition pins: %.1f to %.1f ps, skew %.1f ps" $pin_low $pin_high [expr {$pin_high - $pin_low}]]
        puts $handle [format "  top registers (%d): %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            [llength [dict get $registers $corner]] $low $high $mean [expr {$high - $low}]]
        puts $handle [format "  partition registers by the view: %.1f to %.1f ps" $part_low $part_high]
        puts $handle [format "  across the hierarchy: %.1f to %.1f ps, skew %.1f ps" [expr {min($part_low, $low)}] \
            [expr {max($part_high, $high)}] [expr {max($part_high, $high) - min($part_low, $low)}]]
    }
    close $handle
    puts [exec cat $file]
}

# TREE TIMING
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_tree $reports/4_1_cts.tree_before_repair.rpt
report_stage_timing 4_1_cts.before_repair

# TIMING REPAIR
# Both corners are loaded. The hold margin leaves room for the step from estimated to extracted wires.
# Setup repair is cut off after a fixed number of moves, because paths that no move can mend (a partition's own
# clock skew, an input referred to the wrong clock) otherwise hold it for hours.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TREE_REPAIR_TNS) \
    -max_iterations $::env(TREE_REPAIR_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

legalise_around_clock
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tree $reports/4_1_cts.tree.rpt
report_stage_timing 4_1_cts

save_stage 4_1_cts
