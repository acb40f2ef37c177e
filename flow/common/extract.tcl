source $::env(PROJECT_ROOT)/flow/common/flow.tcl

set ::clock_tree_built 1
open_stage 5_2_route_detail.odb

# PARASITICS OF THE ROUTED DATABASE
# The repair after routing reads these in a session of its own, so that its database carries no extraction.
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/5_3_extract.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_3_extract.spef
}
report_stage_timing 5_3_extract
