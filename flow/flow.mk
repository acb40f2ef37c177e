FLOW_HOME ?= /opt/orfs/flow
# Results repeat exactly only at a fixed thread count, and every recorded run used 8.
FLOW_THREADS ?= 8

# DFFHQx4 has no scan twin, so flops map to DFFHQN and the scan stage swaps those for SDFH.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# ORFS session of a level: synthesis targets, or 'run' with RUN_SCRIPT for a stage of our own
flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(FLOW_DONT_USE)' BUILD_DIR=$(CURDIR)/build/$(1)

# A stage runs again only when the content of a listed input or setting has changed.
flow_stage = python3 scripts/stage.py --dir build/$(1) --config flow/$(1)/config.mk --name $(2)

flow_step = $(call flow_stage,$(1),$(2)) \
	--inputs flow/$(3) flow/common/flow.tcl flow/$(1)/func.sdc build/$(1)/$(4) $(6) \
	--outputs build/$(1)/$(2).odb \
	--settings ASAP7_USE_VT CORNERS ADDITIONAL_LEFS ADDITIONAL_LIBS SLOW_LIB_FILES FAST_LIB_FILES MAX_SIGNAL_LAYER $(5) \
	-- $(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(3) RUN_LOG_NAME_STEM=$(2)

# PARTITION SOURCES
PART_SOURCES = rtl/ipte_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/part/*.sv) rtl/ipte_part.sv
PART_ORFS_RESULTS = build/ipte_part/orfs/results/asap7/ipte_part/base

# PARTITION SYNTHESIS
.PHONY: part-synth
part-synth:
	$(call flow_stage,ipte_part,1_synth) \
	    --inputs $(PART_SOURCES) flow/ipte_part/func.sdc flow/common/synth.tcl \
	    --outputs $(PART_ORFS_RESULTS)/1_2_yosys.v \
	    --settings DESIGN_NAME SYNTH_HDL_FRONTEND ASAP7_USE_VT CORNER ADDITIONAL_LIBS SYNTH_HIERARCHICAL \
	        ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE SYNTH_ARGS SYNTH_SCRIPT \
	    -- $(call flow_orfs,ipte_part) 'VERILOG_FILES=$(abspath $(PART_SOURCES))' \
	        do-yosys-canonicalize do-yosys
	cp $(PART_ORFS_RESULTS)/1_2_yosys.v build/ipte_part/1_synth.v
	grep -E '^ +[0-9]+ .* cells$$' build/ipte_part/orfs/reports/asap7/ipte_part/base/synth_stat.txt

# PARTITION FLOORPLAN
.PHONY: part-floorplan part-scan part-macros part-pins part-grid
part-floorplan: part-synth
	$(call flow_step,ipte_part,2_1_floorplan,common/floorplan.tcl,1_synth.v,DIE_WIDTH DIE_HEIGHT CORE_MARGIN)

part-scan: part-floorplan
	$(call flow_step,ipte_part,2_2_scan,common/scan.tcl,2_1_floorplan.odb,)

part-macros: part-scan
	$(call flow_step,ipte_part,2_3_macros,ipte_part/macros.tcl,2_2_scan.odb,PENDING_CHANNEL PAIR_CHANNEL)

part-pins: part-macros
	$(call flow_step,ipte_part,2_4_pins,ipte_part/pins.tcl,2_3_macros.odb,DIE_WIDTH PIN_LAYER PIN_KEEPOUT PLACE_DENSITY)

part-grid: part-pins
	$(call flow_step,ipte_part,2_5_grid,ipte_part/grid.tcl,2_4_pins.odb,MACRO_HALO GRID_PIN_LAYER M5_STRAP_PITCH M6_STRAP_PITCH SRAM_STRAP_PITCH)

# PARTITION PLACEMENT
.PHONY: part-place-global part-scan-chains part-place-repair part-place
part-place-global: part-grid
	$(call flow_step,ipte_part,3_1_place_global,common/place_global.tcl,2_5_grid.odb,PLACE_DENSITY PLACE_ROUTABILITY)

part-scan-chains: part-place-global
	$(call flow_step,ipte_part,3_2_scan_chains,common/scan_chains.tcl,3_1_place_global.odb,SCAN_CHAINS)

part-place-repair: part-scan-chains
	$(call flow_step,ipte_part,3_3_place_repair,common/place_repair.tcl,3_2_scan_chains.odb,REPAIR_TNS MAX_WIRE_LENGTH SCAN_ENABLE_PORT)

part-place: part-place-repair
	$(call flow_step,ipte_part,3_4_place_detail,common/place_detail.tcl,3_3_place_repair.odb,PLACE_MAX_DISPLACEMENT)

# TOP SOURCES
# The partitions enter the top as hardened macros, by their abstract and timing views.
TOP_SOURCES = rtl/ipte_pkg.sv $(filter-out rtl/lib/ipte_sram_%,$(wildcard rtl/lib/*.sv)) $(wildcard rtl/top/*.sv) rtl/ipte.sv
TOP_ORFS_RESULTS = build/ipte/orfs/results/asap7/ipte/base

# TOP SYNTHESIS
# The partitions' timing views come from the placed partition, so the top follows it.
.PHONY: top-synth
top-synth: part-views
	$(call flow_stage,ipte,1_synth) \
	    --inputs $(TOP_SOURCES) flow/ipte/func.sdc build/ipte_part/ipte_part_slow.lib flow/common/synth.tcl \
	    --outputs $(TOP_ORFS_RESULTS)/1_2_yosys.v \
	    --settings DESIGN_NAME SYNTH_HDL_FRONTEND ASAP7_USE_VT CORNER ADDITIONAL_LIBS SYNTH_HIERARCHICAL \
	        ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE SYNTH_ARGS SYNTH_SCRIPT SYNTH_KEEP_REGISTERS \
	    -- $(call flow_orfs,ipte) 'VERILOG_FILES=$(abspath $(TOP_SOURCES))' \
	        do-yosys-canonicalize do-yosys
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v build/ipte/1_synth.v
	grep -E '^ +[0-9]+ .* cells$$' build/ipte/orfs/reports/asap7/ipte/base/synth_stat.txt

# TOP FLOORPLAN
.PHONY: top-floorplan top-scan top-macros top-pins top-grid
top-floorplan: top-synth
	$(call flow_step,ipte,2_1_floorplan,ipte/floorplan.tcl,1_synth.v,CORE_MARGIN WEST_STRIP EAST_STRIP SOUTH_STRIP NORTH_STRIP ROW_CHANNEL CHANNEL_MAX M7_STRAP_PITCH,build/ipte_part/ipte_part.lef build/ipte_part/ipte_part_slow.lib build/ipte_part/ipte_part_fast.lib)

top-scan: top-floorplan
	$(call flow_step,ipte,2_2_scan,common/scan.tcl,2_1_floorplan.odb,)

top-macros: top-scan
	$(call flow_step,ipte,2_3_macros,ipte/macros.tcl,2_2_scan.odb,WEST_STRIP SOUTH_STRIP ROW_CHANNEL CHANNEL_MAX M7_STRAP_PITCH)

top-pins: top-macros
	$(call flow_step,ipte,2_4_pins,ipte/pins.tcl,2_3_macros.odb,PIN_LAYER PIN_LAYER_WEST CLOCK_PIN_Y AXI_READ_PIN_SPAN PLACE_DENSITY)

top-grid: top-pins
	$(call flow_step,ipte,2_5_grid,ipte/grid.tcl,2_4_pins.odb,MACRO_HALO GRID_HALO TAP_HALO_X M5_STRAP_PITCH M6_STRAP_PITCH M7_STRAP_PITCH M7_STRAP_OFFSET M8_STRAP_PITCH M9_STRAP_PITCH)

# TOP PLACEMENT
.PHONY: top-place-global top-scan-chains top-place-repair top-place-detail top-place
top-place-global: top-grid
	$(call flow_step,ipte,3_1_place_global,common/place_global.tcl,2_5_grid.odb,SIGNAL_WIRE_RC PLACE_DENSITY PLACE_ROUTABILITY)

top-scan-chains: top-place-global
	$(call flow_step,ipte,3_2_scan_chains,common/scan_chains.tcl,3_1_place_global.odb,SIGNAL_WIRE_RC SCAN_CHAINS)

top-place-repair: top-scan-chains
	$(call flow_step,ipte,3_3_place_repair,common/place_repair.tcl,3_2_scan_chains.odb,SIGNAL_WIRE_RC REPAIR_TNS MAX_WIRE_LENGTH SCAN_ENABLE_PORT)

top-place-detail: top-place-repair
	$(call flow_step,ipte,3_4_place_detail,common/place_detail.tcl,3_3_place_repair.odb,SIGNAL_WIRE_RC PLACE_MAX_DISPLACEMENT)

# The top's long cross-die paths lose up to 80 ps in legalisation, so they are repaired again on the legal placement.
top-place: top-place-detail
	$(call flow_step,ipte,3_5_place_late,common/place_late.tcl,3_4_place_detail.odb,SIGNAL_WIRE_RC REPAIR_TNS PLACE_MAX_DISPLACEMENT)

# FLOORPLAN AND SCAN CHECKS
.PHONY: part-check part-check-negative top-check top-check-negative flow-ci
part-check: part-place
	python3 scripts/check_floorplan.py --level ipte_part --chains \
	    --start build/ipte_part/2_2_scan.odb build/ipte_part/3_4_place_detail.odb

# The check must fail when it is told to expect the offers on the wrong edge, and on the starting utilisation when
# no open item lists it.
part-check-negative: part-place
	mkdir -p build/ipte_part/reports
	! python3 scripts/check_floorplan.py --level ipte_part --side cpu_offer=S \
	    --start build/ipte_part/2_2_scan.odb build/ipte_part/3_4_place_detail.odb \
	    > build/ipte_part/reports/check_negative.log 2>&1
	grep '^FAIL .* pins on the wrong side' build/ipte_part/reports/check_negative.log
	! python3 scripts/check_floorplan.py --level ipte_part --pending /dev/null \
	    --start build/ipte_part/2_2_scan.odb build/ipte_part/3_4_place_detail.odb \
	    > build/ipte_part/reports/check_negative_pending.log 2>&1
	grep '^FAIL starting utilisation' build/ipte_part/reports/check_negative_pending.log

top-check: top-place power-sources-check
	python3 scripts/check_floorplan.py --level ipte --chains \
	    --start build/ipte/2_2_scan.odb build/ipte/3_5_place_late.odb

# With u_part_0 moved west by one M7 strap pitch, its channel to u_part_1 is 12.96 um wide and the check must fail.
top-check-negative: top-place
	mkdir -p build/ipte/reports
	! python3 scripts/check_floorplan.py --level ipte --move u_part_0=-6.912 \
	    --start build/ipte/2_2_scan.odb build/ipte/3_5_place_late.odb \
	    > build/ipte/reports/check_negative.log 2>&1
	grep '^FAIL plain channel u_part_0 to u_part_1 is 12.960 um wide' build/ipte/reports/check_negative.log

# CI: the partition through detailed placement, with both checks
flow-ci: part-check part-check-negative

# POWER SOURCES
# The partition is fed where the top's M7 straps land on its M6 straps, and the top by its bumps on the M9 straps.
# Both files are committed, so the sign-off configurations read them without a build.
.PHONY: power-sources
power-sources: top-grid
	python3 scripts/feed_points.py --output signoff/ipte_part_power.toml build/ipte/2_5_grid.odb
	python3 scripts/bumps.py --output signoff/ipte_power.toml build/ipte/2_5_grid.odb

# The committed files must be those of the current grid: both are written again from it and compared. A file
# left from an earlier die once fed the partition on its old outline only.
.PHONY: power-sources-check
power-sources-check: top-grid
	mkdir -p build/checks
	python3 scripts/feed_points.py --output build/checks/ipte_part_power.toml build/ipte/2_5_grid.odb
	python3 scripts/bumps.py --output build/checks/ipte_power.toml build/ipte/2_5_grid.odb
	diff -q signoff/ipte_part_power.toml build/checks/ipte_part_power.toml
	diff -q signoff/ipte_power.toml build/checks/ipte_power.toml

# LAYOUT PICTURES
.PHONY: pictures
pictures: part-place top-place
	python3 scripts/layout_picture.py --width 800 build/ipte_part/3_4_place_detail.odb runs/ipte_part_placed.png
	python3 scripts/layout_picture.py --width 800 build/ipte/3_5_place_late.odb runs/ipte_placed.png

# BACK END OF EACH LEVEL
include flow/ipte_part/backend.mk
include flow/ipte/backend.mk
