source $::env(PROJECT_ROOT)/flow/common/flow.tcl
source $::env(PROJECT_ROOT)/flow/common/swap.tcl

set ::clock_tree_built 1
open_stage 5_4_eco.odb

# PARASITICS OF THE REPAIRED DATABASE
# Extraction drops the router's patch wires from the database in memory, so this stage only finds the swaps, and
# the final stage makes them on the database as routed.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/5_5_swap.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_5_swap.spef
}
file delete $::env(BUILD_DIR)/5_5_swap.spef

# THRESHOLD SWAPS ON THE FINAL WIRES
# The repair stage's new route moves slack by tens of picoseconds either way, and the top keeps its routed
# database unrepaired. What setup and hold miss on the final wires is mended here by swaps alone, so no wire moves.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    swap_for_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_GUARD) 8
}
if {[info exists ::env(ECO_HOLD_MARGIN)] && [worst_slack_ps min] < $::env(ECO_HOLD_MARGIN)} {
    swap_for_hold $::env(ECO_HOLD_MARGIN) [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}] 4
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set swap_file [open $::env(BUILD_DIR)/5_5_swap.tcl w]
foreach line $::swap_lines { puts $swap_file $line }
close $swap_file
puts "swap: [llength $::swap_lines] cells swapped"
