source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 2_1_floorplan.odb

# SCAN FLOP SWAP
# The kit's scan flops (SDFH) have only QN and no reset, like the DFFHQN that synthesis maps to. Until the
# chains are stitched, SI takes the flop's own D net, so the function stays as it was in either mode.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SI] connect [dict get $nets D]
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    if {[string match SDFH* $master]} { incr scan } else { incr plain; puts "not a scan flop: [$inst getName] ($master)" }
}
puts "scan swap: $swapped flops swapped, $scan scan flops, $plain other flops"

check_constraints
save_stage 2_2_scan
