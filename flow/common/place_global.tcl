source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 2_5_grid.odb

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_stage_timing 3_1_place_global

save_stage 3_1_place_global
