source $::env(PROJECT_ROOT)/flow/common/flow.tcl

# ONE CORNER
# Each view is written in a session of its own, since with several corners loaded every view would get the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# The model would otherwise count the driving cell into every arc from an input. A routed source brings its
# extracted wires, and a placed one, which has no tree yet, is timed on ideal clocks and estimated wires.
set ::clock_tree_built [expr {![string match {[23]_*} $::env(VIEW_SOURCE)]}]
set ::ipte_views 1
read_constraints $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(BUILD_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# VIEWS
set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
