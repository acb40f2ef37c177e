set part_views $::env(FLAT_PART)
set top_views $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set summary [open $out/summary.txt w]

proc figure {name value} {
    puts $::summary "$name $value"
    flush $::summary
}

proc step {name} {
    puts "[clock format [clock seconds] -format %T] $name"
}

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $part_views/layout/final.v
read_verilog $top_views/layout/final.v
link_design ipte

set copies {}
foreach inst [get_cells -filter "ref_name == ipte_part" *] {
    lappend copies [get_full_name $inst]
}
set copies [lsort -dictionary $copies]
figure copies [llength $copies]
# Drivers of each level: leaf outputs and the inputs that enter it
set top_cells [get_cells -filter "ref_name != ipte_part" *]
figure drivers_top [expr {[llength [get_pins -of_objects $top_cells -filter "direction == output"]] \
    + [llength [get_ports -filter "direction == input" *]]}]
foreach copy $copies {
    figure drivers_$copy [expr {[llength [get_pins -of_objects [get_cells $copy/*] -filter "direction == output"]] \
        + [llength [get_pins -of_objects [get_cells $copy] -filter "direction == input"]]}]
}

# PARASITICS
# The partition's extraction is read once for each copy, under its instance path.
step parasitics
read_spef $top_views/parasitics/$::env(FLAT_SPEF).spef
foreach copy $copies {
    if {[lsearch -exact $::env(FLAT_SKIP_SPEF) $copy] >= 0} continue
    read_spef -path $copy $part_views/parasitics/$::env(FLAT_SPEF).spef
}
report_parasitic_annotation -report_unannotated > $out/unannotated.txt

# CONSTRAINTS
step constraints
# The SDC sets propagated clocks once the tree is built. Before that the clocks stay ideal for timing, and the
# insertion figures below come from the unbuffered clock nets.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
# The SRAM views exist only at the typical corner, so they get 10% both ways, as in the partition's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
# A clock gate whose SE is held at 1 passes no clock edge in the timer, which would leave its registers untimed in
# shift mode. The case value moves from the scan enable pin to the scan flops' SE pins, so that the gates pass the
# clock as they do in silicon while every flop still shifts.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] -filter "name == SE"]
}
check_setup -verbose > $out/check_setup.txt

# SLACK
step slack
proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }
foreach {check delay} {setup max hold min} {
    figure ${check}_wns_ps [ps [sta::worst_slack_cmd $delay]]
    figure ${check}_tns_ps [ps [sta::total_negative_slack_cmd $delay]]
    report_checks -path_delay $delay -group_path_count 20 -format end > $out/${check}_endpoints.rpt
    report_checks -path_delay $delay -fields {slew capacitance fanout} -digits 1 > $out/${check}_worst.rpt
}

# PATHS ACROSS A PARTITION EDGE
step crossings
set edge_pins [get_pins -of_objects [get_cells $copies]]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -through $edge_pins -group_path_count 10 -endpoint_path_count 1]
    if {[llength $paths]} {
        figure crossing_${check}_wns_ps [format %.1f [get_property [lindex $paths 0] slack]]
    } else {
        figure crossing_${check}_wns_ps none
    }
    report_checks -path_delay $delay -through $edge_pins -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 1 > $out/crossing_${check}.rpt
}

# CLOCK ARRIVAL AT EVERY REGISTER
step clocks
# Late arrival of the core clock at each register's clock pin, counted from the clock port at the corner.
if {$::env(FLAT_CLOCKS) ne "propagated"} {
    set_propagated_clock [all_clocks]
}
set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "pin\tlevel\tarrival_ps"
set registers 0
foreach pin [get_pins [all_registers -clock core_clk -edge_triggered -clock_pins]] {
    set pin_name [get_full_name $pin]
    set level top
    regexp {^(u_part_\d+)/} $pin_name -> level
    # A pin that no clock edge reaches has no arrival to read.
    if {[catch {get_property $pin arrival_max_rise} arrival]} {
        set arrival -INF
    }
    puts $arrivals "$pin_name\t$level\t$arrival"
    incr registers
}
close $arrivals
figure registers $registers

step done
figure complete 1
close $summary
