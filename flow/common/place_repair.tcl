source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 3_2_scan_chains.odb

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole design; each load gets its own beside it.
repair_tie_fanout -separation 1 [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout -separation 1 [join $::env(TIEHI_CELL_AND_PORT) /]
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# Long wires are cut into buffered pieces: the slew limits alone leave a wire across the top unbuffered. Both
# modes hold the scan enable by case analysis, and repair would then leave its thousands of loads on one net, so
# the case is lifted while the design is repaired.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

# SETUP REPAIR
repair_timing -setup -repair_tns $::env(REPAIR_TNS)
report_stage_timing 3_3_place_repair

save_stage 3_3_place_repair
