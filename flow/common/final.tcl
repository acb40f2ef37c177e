source $::env(PROJECT_ROOT)/flow/common/flow.tcl

set ::clock_tree_built 1
open_stage 5_4_eco.odb
global_connect
check_supply_pins

# THRESHOLD SWAPS
# Found on the extracted wires by the swap stage; a swap moves no wire.
source $::env(BUILD_DIR)/5_5_swap.tcl

# DATABASE
save_stage 6_final

# NETLIST AND CONSTRAINTS
# Fill and taps have no Liberty view and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/6_final.v
write_sdc -no_timestamp $::env(BUILD_DIR)/6_final.sdc

# LAYOUT FOR STREAMING
# The platform's KLayout technology finds its LEFs relative to the DEF, so the DEF goes to the flow's results
# folder, where the GDS is merged.
write_def $::env(RESULTS_DIR)/6_final.def

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF. Extraction drops the router's patch
# wires from the database in memory, so it comes after the database and the DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}

# ROUTED TIMING
report_clock_latency -clocks [all_clocks] -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_design_area
report_stage_timing 6_final
