source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 3_4_place_detail.odb

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, about that of M2. The tree is routed on M4 and M5, so it is
# sized with the upper layer's resistance.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# CLOCK GATE CLONES
# A clock gate that drives hundreds of registers is clocked a whole subtree ahead of them, and its enable path
# loses that time. Each such gate is cloned, so that every copy drives one cluster of nearby registers, and each
# copy is sized up to drive its cluster without a tree of its own.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CLONE_CELL)]
# Sinks are halved across their longer side until a group has at most size sinks within a span of diameter
proc split_sinks {sinks size {diameter 0}} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$diameter > 0 && $dx + $dy > $diameter && [llength $sinks] > 1}]
    if {[llength $sinks] <= $size && !$wide} { return [list $sinks] }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
        [split_sinks [lrange $sorted $half end] $size $diameter]]
}

set gates {}
foreach gate [$block getInsts] {
    if {![string match $::env(CLOCK_GATE_CELL) [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} continue
    set groups [split_sinks $sinks $::env(CLOCK_GATE_SINKS) [expr {round($::env(CLOCK_GATE_DIAMETER) * $dbu)}]]
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set clone $gate
            $gate swapMaster $gate_master
        } else {
            set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
            foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        set xs [lmap sink $group { lindex $sink 1 }]
        set ys [lmap sink $group { lindex $sink 2 }]
        $clone setLocation [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        $clone setPlacementStatus PLACED
        lappend gates $clone
        incr index
    }
    puts "[$gate getName]: [llength $sinks] registers on $index gates"
}
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
global_connect

# CLOCK PINS OFF THE TREE
# The tree builder puts SRAMs and clock gates on a macro tree of their own and delays the register tree to match
# it: SRAMs were clocked ahead of the registers, and gated registers up to 190 ps after them. Their clock pins are
# taken off now and hung on the register tree once it is built, and the gates then need no tree below them.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [sta::find_instance [$inst getName]] : [continue]} }]
set hung {}
foreach pin [get_pins -of_objects $macros -filter "is_clock == 1"] {
    lappend hung [sta::sta_to_db_pin $pin] leaf
}
foreach gate $gates { lappend hung [$gate findITerm CLK] gate }
set roots {}
foreach {iterm level} $hung {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict set roots $iterm [$net getName]
    $iterm disconnect
}
puts "[dict size $roots] macro and clock gate pins taken off the clock nets"

# CLOCK TREE
clock_tree_synthesis -sink_clustering_enable -balance_levels \
    -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# SRAMS ON THE REGISTER TREE
# An SRAM joins the nearest leaf net of its clock, so it is clocked with the registers that it talks to.
proc clock_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
}

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict set leaves $net [list [clock_root $net] [[[$driver getInst] findITerm A] getNet]]
}

foreach {iterm level} $hung {
    if {$level ne "leaf" || ![dict exists $roots $iterm]} continue
    set root [dict get $roots $iterm]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    dict for {net leaf} $leaves {
        if {[lindex $leaf 0] ne $root} continue
        lassign [[$net getFirstOutput] getAvgXY] found bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 20 "no leaf net of $root for [[$iterm getInst] getName]" }
    $iterm connect $best
    puts [format "%s/%s on %s, %.1f um from the leaf buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
}

# CLOCK GATE TREE
# A clock gate adds about 90 ps, so the gates get a short tree of their own from the clock port. Links of small
# buffers ahead of its root later take up whatever the gated registers still arrive early.
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set gate_sinks {}
foreach {iterm level} $hung {
    if {$level ne "gate"} continue
    set port_net [$block findNet [dict get $roots $iterm]]
    lassign [$iterm getAvgXY] found x y
    lappend gate_sinks [list $iterm $x $y]
}

# Each level puts a buffer at the centre of every group of nearby sinks, until one group is left for the root.
# Nets are named apart from their drivers, since Verilator rejects an instance and a net of one name.
proc add_level {sinks master name} {
    set block [ord::get_db_block]
    set inputs {}
    foreach group [split_sinks $sinks $::env(CLOCK_GATE_GROUP)] {
        set index [llength $::gate_buffers]
        set buffer [odb::dbInst_create $block $master ${name}_$index]
        set net [odb::dbNet_create $block ${name}_net_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach sink $group { [lindex $sink 0] connect $net }
        set x [expr {round([mean [lmap sink $group { lindex $sink 1 }]])}]
        set y [expr {round([mean [lmap sink $group { lindex $sink 2 }]])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend ::gate_buffers $buffer
        lappend inputs [list [$buffer findITerm A] $x $y]
    }
    return $inputs
}

set gate_buffers {}
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set sinks $gate_sinks
while {[llength $sinks] > 1} {
    set sinks [add_level $sinks $buffer_master clkgate_buf]
}
set gate_root [[lindex $sinks 0 0] getInst]
$gate_root swapMaster [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
$gate_root rename clkgate_root
[$gate_root findITerm A] connect $port_net
puts "[llength $gate_sinks] clock gates on [llength $gate_buffers] gate buffers"

# TREE LEGALISATION
# The tree is legalised before repair adds its buffers, and its cells are locked whenever cells are legalised
# after that. Without the lock, the hold buffers that crowd the fill registers at the south edge pushed clock gates
# and buffers up to 40 um off their registers.
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)

# TREE TIMING
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# GATED REGISTERS BALANCED
# Latest rising arrival at the slow corner of the registers behind the gates and of the others, in ps
proc register_arrivals {} {
    set gated {}
    set free {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        set arrival [get_property $pin arrival_max_rise]
        if {$driver ne "NULL" && [string match $::env(CLOCK_GATE_CELL) [[[$driver getInst] getMaster] getName]]} {
            lappend gated $arrival
        } else {
            lappend free $arrival
        }
    }
    list [mean $gated] [mean $free]
}

set links 0
while {1} {
    lassign [register_arrivals] gated free
    puts [format "gated registers %.1f ps, others %.1f ps, with %d links" $gated $free $links]
    if {$free - $gated < $::env(CLOCK_GATE_BALANCE) || $links >= 12} break
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUF) -load_pins [get_pins clkgate_root/A] \
        -location [lmap value [[$block findInst clkgate_root] getLocation] { expr {$value / double($dbu)} }] \
        -buffer_name clkgate_link_$links -net_name clkgate_link_net_$links
    detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
    estimate_parasitics -placement
    incr links
}

# EARLY REGISTERS DELAYED
# A few registers hang on an upper level of the tree, or on a leaf close to the root, and arrive well ahead of the
# rest. Each such group of registers gets a delay buffer ahead of it, until every group arrives within the trim
# window of the latest.
proc register_groups {} {
    set groups {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        dict lappend groups [[$driver getInst] getName] $pin
    }
    return $groups
}

set trim_master [lindex $::env(CTS_BUF_LIST) 0]
for {set pass 0} {$pass < $::env(CLOCK_TRIM_PASSES)} {incr pass} {
    set groups [register_groups]
    set means {}
    dict for {driver pins} $groups {
        dict set means $driver [mean [lmap pin $pins { get_property $pin arrival_max_rise }]]
    }
    if {$pass == 0} { set latest [tcl::mathfunc::max {*}[dict values $means]] }
    set early 0
    dict for {driver pins} $groups {
        if {[dict get $means $driver] >= $latest - $::env(CLOCK_TRIM_WINDOW)} continue
        set location [lmap value [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] { expr {$value / double($dbu)} }]
        insert_buffer -buffer_cell $trim_master -load_pins $pins -location $location \
            -buffer_name clktrim_${pass}_$early -net_name clktrim_net_${pass}_$early
        incr early
    }
    puts [format "trim pass %d: %d groups more than %.0f ps ahead of the latest at %.1f ps delayed" $pass $early \
        $::env(CLOCK_TRIM_WINDOW) $latest]
    if {!$early} break
    detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
    estimate_parasitics -placement
}
report_clock_latency -clocks [all_clocks] -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# TIMING REPAIR
# Hold is repaired with both corners loaded and a margin over the SDC's uncertainty, which the routed wires and
# flat timing across the levels will take back.
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns $::env(TREE_REPAIR_TNS) -verbose

# LEGALISATION
legalise_around_clock
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency -clocks [all_clocks] -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_stage_timing 4_1_cts

save_stage 4_1_cts
