source $::env(PROJECT_ROOT)/flow/common/flow.tcl

open_stage 3_4_place_detail.odb

# SETUP REPAIR AFTER LEGALISATION
# Legalisation moves cells out of the crowded channels between the partitions, which costs the long
# cross-die paths up to 80 ps. The repair is run again on the legal placement, and its new cells legalised.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(REPAIR_TNS)
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
check_macros

# PLACED TIMING
estimate_parasitics -placement
report_stage_timing 3_5_place_late

save_stage 3_5_place_late
