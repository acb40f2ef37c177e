source $::env(PROJECT_ROOT)/flow/common/flow.tcl
source $::env(PROJECT_ROOT)/flow/common/swap.tcl

set ::clock_tree_built 1
open_stage 5_4_eco.odb
global_connect
check_supply_pins

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}

# THRESHOLD SWAPS ON THE FINAL WIRES
# The repair stage's new route moves slack by tens of picoseconds either way, and the top keeps its routed
# database unrepaired. What setup and hold miss on the final wires is mended here by swaps alone, so the SPEF
# above stays true.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    report_worst_slack -max -digits 1
    swap_for_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_GUARD) 8
}
if {[info exists ::env(ECO_HOLD_MARGIN)] && [worst_slack_ps min] < $::env(ECO_HOLD_MARGIN)} {
    swap_for_hold $::env(ECO_HOLD_MARGIN) [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
}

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

# ROUTED TIMING
report_clock_latency -clocks [all_clocks] -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_design_area
report_stage_timing 6_final
