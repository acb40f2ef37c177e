source $::env(PROJECT_ROOT)/flow/common/flow.tcl

# ONE CORNER
# Each view is written in a session of its own, since with several corners loaded every view would get the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# From the clock tree on, clocks are propagated, so the view carries the partition's clock latency. A routed
# source brings its extracted wires.
set spef $::env(BUILD_DIR)/$::env(VIEW_SOURCE).spef
set ::clock_tree_built [expr {![string match 3_* $::env(VIEW_SOURCE)]}]
set ::ipte_views 1
read_constraints $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# VIEWS
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(BUILD_DIR)}]
file mkdir $views
write_timing_model -library_name ipte_part_$corner -cell_name ipte_part $views/ipte_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ipte_part.lef
}
