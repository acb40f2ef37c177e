source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 3_3_place_repair.odb

# LEGALISATION
# Port buffers start at their pins, and south pins can lie below the SRAM bank, so a cell may have to travel past
# a macro and its keep-out to the first free row.
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
check_macros

# PLACED TIMING
estimate_parasitics -placement
report_stage_timing 3_4_place_detail

save_stage 3_4_place_detail
