# SCAN SHIFT AND FOUR-STATE RESET
# The shift check reads both levels at one stage of the flow: the placed databases for now, 6_final once routed.
SCAN_STAGE ?= 3_4_place_detail
SCAN_PART_ODB ?= build/ipte_part/$(SCAN_STAGE).odb
SCAN_TOP_ODB ?= build/ipte/$(SCAN_STAGE).odb

.PHONY: scan-shift scan-shift-negative four-state four-state-negative

scan-shift:
	python3 scripts/scan_shift.py --part-odb $(SCAN_PART_ODB) --top-odb $(SCAN_TOP_ODB) --levels part,top \
	    --out build/checks/scan_shift

# Chain 1 of the partition takes its middle flop's own D on SI in the netlist copy, and must fail alone.
scan-shift-negative:
	python3 scripts/scan_shift.py --part-odb $(SCAN_PART_ODB) --levels part --cut part:1 \
	    --out build/checks/scan_shift_negative

four-state:
	python3 tb/four_state/four_state.py --out build/checks/four_state

# The read-address issue register loses its reset in a copy of the RTL, so the cases that reset the core domain
# must fail and the ring reset alone must pass.
four-state-negative:
	python3 tb/four_state/four_state.py --out build/checks/four_state_negative \
	    --unreset top/ipte_axi_read.sv:issue_valid --expect-fail core,both

