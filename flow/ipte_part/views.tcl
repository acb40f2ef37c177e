source $::env(PROJECT_ROOT)/flow/common/flow.tcl

# ONE CORNER
# Each view is written in a session of its own, since with several corners loaded every view would get the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(BUILD_DIR)/$::env(VIEW_SOURCE).odb

# CONSTRAINTS WITHOUT PORT DRIVERS
set ::ipte_views 1
read_constraints $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ipte_part_$corner -cell_name ipte_part $::env(BUILD_DIR)/ipte_part_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/ipte_part.lef
}
