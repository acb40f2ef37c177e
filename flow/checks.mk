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

# The read side's select-valid register loses its reset in a copy of the RTL, so the cases that reset the core
# domain must fail and the ring reset alone must pass.
four-state-negative:
	python3 tb/four_state/four_state.py --out build/checks/four_state_negative \
	    --unreset top/ipte_axi_read.sv:select_valid --expect-fail core,both

# MUTANT PROOFS
# Own equivalence proofs of the top's survivors, since the sign-off tool's own proof runs out of memory at the top.
.PHONY: mutant-proofs mutant-proofs-negative

mutant-proofs:
	python3 tests/formal/mutant_proofs.py --out build/checks/mutant_proofs

# Mutant 92 of the same draw, caught by the bench, must give a counterexample in pdr and unproven cells in the
# gated equivalence setup of 1. A missing tool or a time-out fails too, but without these lines.
mutant-proofs-negative:
	mkdir -p build/checks
	! python3 tests/formal/mutant_proofs.py --mutant 92 --out build/checks/mutant_proofs_negative \
	    > build/checks/mutant_proofs_negative.log 2>&1
	cat build/checks/mutant_proofs_negative.log
	grep -q "^FAIL mutant 92 pdr .*: counterexample" build/checks/mutant_proofs_negative.log
	grep -q "^FAIL mutant 92 equiv .*: [0-9]* of [0-9]* .equiv cells unproven" build/checks/mutant_proofs_negative.log

# FLAT TIMING, CLOCK TARGETS, UTILISATION, SLVT AND IR DROP
# Routed levels by default: flat timing reads the sign-off runs' netlists and parasitics. With another stage, such as
# TARGETS_STAGE=3_4_place_detail, every check reads that stage's databases, with estimated parasitics.
TARGETS_STAGE ?= 6_final
ifeq ($(TARGETS_STAGE),6_final)
FLAT_INPUTS = --part build/signoff/ipte_part --top build/signoff/ipte
else
FLAT_INPUTS = --placed $(TARGETS_STAGE)
endif
TARGETS_JOBS ?= 3
IR_ACTIVITY ?= build/checks/ir/activity

.PHONY: flat-timing flat-timing-negative targets targets-negative ir-activity ir-drop ir-drop-negative

flat-timing:
	mkdir -p build/checks/flat
	python3 scripts/flat_timing.py $(FLAT_INPUTS) --jobs $(TARGETS_JOBS) --out build/checks/flat \
	    > build/checks/flat/flat_timing.log 2>&1; status=$$?; cat build/checks/flat/flat_timing.log; exit $$status

# Copy u_part_3 without its parasitics must fail.
flat-timing-negative:
	mkdir -p build/checks/flat_negative
	! python3 scripts/flat_timing.py $(FLAT_INPUTS) --mode func --corner slow --skip-spef u_part_3 \
	    --jobs $(TARGETS_JOBS) --out build/checks/flat_negative > build/checks/flat_negative/flat_timing.log 2>&1
	grep '^func slow parasitics: .* in u_part_3, .* FAIL$$' build/checks/flat_negative/flat_timing.log

targets:
	mkdir -p build/checks/targets
	python3 scripts/targets.py --stage $(TARGETS_STAGE) > build/checks/targets/targets.log 2>&1; status=$$?; \
	    cat build/checks/targets/targets.log; exit $$status

# The partition's floorplan database, whose cells are not placed yet, must fail.
targets-negative:
	mkdir -p build/checks/targets_negative
	! python3 scripts/targets.py --stage $(TARGETS_STAGE) --database ipte_part build/ipte_part/2_1_floorplan.odb \
	    > build/checks/targets_negative/targets.log 2>&1
	grep '^ipte_part: .* not placed.* FAIL$$' build/checks/targets_negative/targets.log

# The workload's activity on both netlists, from a simulation of the bench on them
$(IR_ACTIVITY)/window.saif: build/ipte_part/$(TARGETS_STAGE).odb build/ipte/$(TARGETS_STAGE).odb
	mkdir -p $(IR_ACTIVITY)
	python3 scripts/ir_activity.py --stage $(TARGETS_STAGE) --out $(IR_ACTIVITY) --threads $(TARGETS_JOBS) \
	    > $(IR_ACTIVITY).log 2>&1; status=$$?; cat $(IR_ACTIVITY).log; exit $$status

ir-activity: $(IR_ACTIVITY)/window.saif

ir-drop: $(IR_ACTIVITY)/window.saif
	mkdir -p build/checks/ir
	python3 scripts/ir_drop.py --stage $(TARGETS_STAGE) --activity $(IR_ACTIVITY) --threads $(TARGETS_JOBS) \
	    --out build/checks/ir > build/checks/ir/ir_drop.log 2>&1; status=$$?; cat build/checks/ir/ir_drop.log; \
	    exit $$status

# The partition fed at one point a rail, the first of each list, must fail.
ir-drop-negative: $(IR_ACTIVITY)/window.saif
	mkdir -p build/checks/ir_negative
	python3 -c 'import json, tomllib; sources = tomllib.load(open("signoff/ipte_part_power.toml", "rb"))["power"]["sources"]; \
	    print("[power]"); [print(f"sources.{net} = [{json.dumps(points[0])}]") for net, points in sources.items()]' \
	    > build/checks/ir_negative/one_feed.toml
	! python3 scripts/ir_drop.py --stage $(TARGETS_STAGE) --activity $(IR_ACTIVITY) --threads $(TARGETS_JOBS) \
	    --part-sources build/checks/ir_negative/one_feed.toml --out build/checks/ir_negative \
	    > build/checks/ir_negative/ir_drop.log 2>&1
	grep '^VDD partition alone, .* FAIL$$' build/checks/ir_negative/ir_drop.log
