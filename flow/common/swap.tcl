# THRESHOLD SWAPS IN PLACE
# The flavours of a cell differ only in their implant, so a swap changes no wire and needs no new route.

proc worst_slack_ps {delay} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

# Every swap is kept as a line for the final stage, which makes it on the database as routed.
set ::swap_lines {}
proc swap_cell {inst master} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    lappend ::swap_lines [list replace_cell [get_full_name $inst] $master]
}

proc threshold_step {name direction} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> base vt]} { return "" }
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} { return "" }
    return "$base[lindex $order $index]"
}

# Output pins of the data path of each endpoint's worst path with slack below the margin. The pins are collected
# before any is queried further, since a query for the other analysis invalidates the found paths. An output port
# ends a path as an output point too, but is no cell pin: on top run 29/04 get_pins stopped on cpu_offer[465].
proc data_path_outputs {delay margin} {
    set outputs [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 5000 \
            -endpoint_path_count 1] {
        set start [get_full_name [get_property $path_end startpoint]]
        set data 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {!$data} {
                if {$name eq $start} { set data 1 }
                continue
            }
            if {[get_property $pin direction] ne "output"} continue
            if {[llength [get_pins -quiet $name]]} { dict set outputs $name 1 }
        }
    }
    return [dict keys $outputs]
}

# SETUP
# Each round takes every combinational cell on the worst path of each endpoint below the setup margin one
# threshold faster, unless the hold slack through its output is below the hold guard. Registers and clock gates
# keep their threshold, so that clock-to-output and hold at their loads stay as the tree was balanced for.
proc swap_for_setup {margin hold_guard rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set swaps {}
        foreach name [data_path_outputs max $margin] {
            set pin [get_pins $name]
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} continue
            set faster [threshold_step $master faster]
            if {$faster eq ""} continue
            if {[get_property $pin slack_min] < $hold_guard} continue
            lappend swaps $inst $faster
        }
        foreach {inst faster} $swaps {
            swap_cell $inst $faster
        }
        set count [expr {[llength $swaps] / 2}]
        incr total $count
        puts "swap: setup round $round, $count cells one threshold faster,\
            worst setup [format %.1f [worst_slack_ps max]] ps"
        if {$count == 0 || [worst_slack_ps max] >= $margin} break
    }
    return $total
}

# HOLD
# Each round takes every combinational cell on the worst path of each endpoint below the hold margin one threshold
# slower, unless the setup slack through its output is below the setup margin.
proc swap_for_hold {margin setup_margin rounds} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set swaps {}
        foreach name [data_path_outputs min $margin] {
            set pin [get_pins $name]
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} continue
            set slower [threshold_step $master slower]
            if {$slower eq ""} continue
            if {[get_property $pin slack_max] < $setup_margin} continue
            lappend swaps $inst $slower
        }
        foreach {inst slower} $swaps {
            swap_cell $inst $slower
        }
        set count [expr {[llength $swaps] / 2}]
        incr total $count
        puts "swap: hold round $round, $count cells one threshold slower,\
            worst hold [format %.1f [worst_slack_ps min]] ps, worst setup [format %.1f [worst_slack_ps max]] ps"
        if {$count == 0 || [worst_slack_ps min] >= $margin} break
    }
    return $total
}
