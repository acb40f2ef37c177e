# LIBRARIES AND DATABASE
proc read_libraries {} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
}

proc read_physical_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
}

proc open_stage {odb} {
    read_libraries
    read_db $::env(BUILD_DIR)/$odb
    read_constraints $::env(FUNC_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # A level may set its own estimate of signal wires for placement: resistance and capacitance per micron,
    # horizontal then vertical.
    if {[info exists ::env(SIGNAL_WIRE_RC)]} {
        lassign $::env(SIGNAL_WIRE_RC) h_resistance h_capacitance v_resistance v_capacitance
        set_wire_rc -signal -h_resistance $h_resistance -h_capacitance $h_capacitance \
            -v_resistance $v_resistance -v_capacitance $v_capacitance
    }
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal M2-$::env(MAX_SIGNAL_LAYER) -clock M4-$::env(MAX_SIGNAL_LAYER)
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    puts "saved $::env(BUILD_DIR)/$name.odb"
}

# CONSTRAINT CHECKS
# Every warning that the timer gives while reading the SDC (a name that matches nothing, a delay on the wrong
# kind of port) stops the stage, and so does any finding of check_setup.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set said [utl::teeStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $said line]} {
        utl::error FLW 1 "reading $sdc: $line"
    }
    check_constraints
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set said [string trim [utl::teeStringEnd]]
    if {$said ne ""} {
        utl::error FLW 2 "check_setup:\n$said"
    }
}

# SUPPLY CHECKS
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} { utl::error FLW 3 "$open supply pins are not connected" }
}

# MACRO CHECKS
# A macro is legal when it is fixed, lies inside the core on the placement grid and overlaps no other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set boxes {}
    set bad 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} { puts "macro $name is not fixed"; incr bad }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr bad
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            puts "macro $name is off the placement grid"
            incr bad
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "macros $name and $other overlap"
                incr bad
            }
        }
        lappend boxes $name $box
    }
    if {$bad} { utl::error FLW 4 "$bad macro placement faults" }
}

# TIMING REPORT
proc report_stage_timing {name} {
    set report $::env(BUILD_DIR)/reports/$name.timing.rpt
    file mkdir [file dirname $report]
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew input_pins} -format full_clock_expanded > $report
    report_checks -path_delay min -corner fast -group_path_count 5 >> $report
    puts "timing report $report"
}

# CLOCK CELLS
# Buffers, inverters and clock gates reached from the clock ports. Once a tree is built they are locked whenever
# cells are legalised, so that repair buffers do not push them off their loads.
proc clock_cells {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach port [get_property $clock sources] { lappend nets [[$block findBTerm [get_full_name $port]] getNet] }
    }
    set cells {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] || $inst in $cells} continue
            lappend cells $inst
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $cells
}

proc legalise_around_clock {} {
    set cells [clock_cells]
    foreach inst $cells { $inst setPlacementStatus LOCKED }
    detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
    foreach inst $cells { $inst setPlacementStatus PLACED }
    puts "legalised with [llength $cells] clock cells locked"
}
