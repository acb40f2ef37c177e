# PARTITION CLOCK TREE, ROUTING AND FINAL VIEWS
PART_TREE_SETTINGS = CTS_WIRE_LAYER CTS_BUF_LIST CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
	CLOCK_GATE_CELL CLOCK_GATE_CLONE_CELL CLOCK_GATE_SINKS CLOCK_GATE_DIAMETER CLOCK_GATE_GROUP \
	CLOCK_GATE_BALANCE CTS_DELAY_BUF CLOCK_TRIM_WINDOW CLOCK_TRIM_PASSES SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TREE_REPAIR_TNS PLACE_MAX_DISPLACEMENT
PART_ROUTE_SETTINGS = ROUTE_LAYER_ADJUSTMENTS SCAN_ENABLE_PORT SCAN_ENABLE_TILE SCAN_ENABLE_BUFFER SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
	ROUTE_REPAIR_TNS PLACE_MAX_DISPLACEMENT ROUTE_CONGESTION_ITERATIONS

# PARTITION CLOCK TREE
.PHONY: part-cts
part-cts: part-place
	$(call flow_step,ipte_part,4_1_cts,common/cts.tcl,3_4_place_detail.odb,$(PART_TREE_SETTINGS))

# PARTITION ROUTING
.PHONY: part-route-global part-route-detail
part-route-global: part-cts
	$(call flow_step,ipte_part,5_1_route_global,common/route_global.tcl,4_1_cts.odb,$(PART_ROUTE_SETTINGS),flow/common/blocks.tcl)

part-route-detail: part-route-global
	$(call flow_step,ipte_part,5_2_route_detail,common/route_detail.tcl,5_1_route_global.odb,)

# PARTITION REPAIR ON THE ROUTED DATABASE
# The routed wires are extracted in a session of their own. Repair then reads them and first tries threshold swaps;
# only if those leave a miss is every net routed again.
.PHONY: part-extract part-eco
part-extract: part-route-detail
	$(call flow_stage,ipte_part,5_3_extract) \
	    --inputs flow/common/extract.tcl flow/common/flow.tcl flow/ipte_part/func.sdc build/ipte_part/5_2_route_detail.odb \
	    --outputs build/ipte_part/5_3_extract.spef \
	    --settings ASAP7_USE_VT CORNERS ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
	    -- $(call flow_orfs,ipte_part) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=5_3_extract

part-eco: part-extract
	$(call flow_step,ipte_part,5_4_eco,common/eco.tcl,5_2_route_detail.odb,$(PART_ROUTE_SETTINGS) ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_HOLD_GUARD ECO_REGISTER_SETUP_GUARD,build/ipte_part/5_3_extract.spef flow/common/blocks.tcl flow/common/swap.tcl)

# THRESHOLD SWAPS
# The swaps are found on the repaired database's extracted wires and made by the final stage.
.PHONY: part-swap
part-swap: part-eco
	$(call flow_stage,ipte_part,5_5_swap) \
	    --inputs flow/common/swap_stage.tcl flow/common/swap.tcl flow/common/flow.tcl flow/ipte_part/func.sdc build/ipte_part/5_4_eco.odb \
	    --outputs build/ipte_part/5_5_swap.tcl \
	    --settings ASAP7_USE_VT CORNERS ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES ECO_SETUP_MARGIN ECO_HOLD_GUARD ECO_HOLD_MARGIN \
	    -- $(call flow_orfs,ipte_part) run RUN_SCRIPT=$(CURDIR)/flow/common/swap_stage.tcl RUN_LOG_NAME_STEM=5_5_swap

# PARTITION FINAL DATABASE, NETLIST, PARASITICS AND GDS
# The GDS is merged by the flow from the DEF that the final stage leaves in its results folder.
.PHONY: part-final
part-final: part-swap
	$(call flow_stage,ipte_part,6_final) \
	    --inputs flow/common/final.tcl flow/common/flow.tcl flow/ipte_part/func.sdc build/ipte_part/5_4_eco.odb build/ipte_part/5_5_swap.tcl \
	    --outputs build/ipte_part/6_final.odb build/ipte_part/6_final.v build/ipte_part/6_final.sdc \
	        build/ipte_part/6_final.spef $(PART_ORFS_RESULTS)/6_final.def \
	    --settings ASAP7_USE_VT CORNERS ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
	    -- $(call flow_orfs,ipte_part) run RUN_SCRIPT=$(CURDIR)/flow/common/final.tcl RUN_LOG_NAME_STEM=6_final
	$(call flow_stage,ipte_part,6_gds) \
	    --inputs $(PART_ORFS_RESULTS)/6_final.def \
	    --outputs $(PART_ORFS_RESULTS)/6_final.gds \
	    --settings ASAP7_USE_VT ADDITIONAL_LEFS \
	    -- $(call flow_orfs,ipte_part) do-gds
	cp $(PART_ORFS_RESULTS)/6_final.gds build/ipte_part/6_final.gds

# PARTITION VIEWS FOR THE TOP
# The top is built on views of the partition after its clock tree, so that the trunk is balanced against the
# partition's own latency. Each corner's view is written in a session of its own.
PART_VIEW_SOURCE := $(shell sed -n 's/^export VIEW_SOURCE *= *//p' flow/ipte_part/config.mk)
PART_VIEW_STAGE = $(if $(filter 6_final,$(PART_VIEW_SOURCE)),part-final,$(if $(filter 4_%,$(PART_VIEW_SOURCE)),part-cts,part-place))

# $(1) corner, $(2) extra output, $(3) library setting, $(4) source stage, $(5) folder, $(6) extra input
part_view = $(call flow_stage,ipte_part,views_$(1)$(if $(5),_$(notdir $(5)))) \
	--inputs flow/ipte_part/views.tcl flow/common/flow.tcl flow/ipte_part/func.sdc build/ipte_part/$(4).odb $(6) \
	--outputs $(or $(5),build/ipte_part)/ipte_part_$(1).lib $(2) \
	--settings $(3) \
	-- $(call flow_orfs,ipte_part) run RUN_SCRIPT=$(CURDIR)/flow/ipte_part/views.tcl \
	    RUN_LOG_NAME_STEM=views_$(1)$(if $(5),_$(notdir $(5))) VIEW_CORNER=$(1) VIEW_SOURCE=$(4) \
	    $(if $(5),VIEW_DIR=$(CURDIR)/$(5))

.PHONY: part-views
part-views: $(PART_VIEW_STAGE)
	$(call part_view,slow,build/ipte_part/ipte_part.lef,SLOW_LIB_FILES,$(PART_VIEW_SOURCE))
	$(call part_view,fast,,FAST_LIB_FILES,$(PART_VIEW_SOURCE))
	$(call part_view,typical,,TYPICAL_LIB_FILES,$(PART_VIEW_SOURCE))

# PARTITION HAND-OFF VIEWS
# The top's sign-off and the hand-off read views of the routed partition with its extracted wires.
PART_FINAL_VIEWS = build/ipte_part/final

.PHONY: part-final-views
part-final-views: part-final
	$(call part_view,slow,$(PART_FINAL_VIEWS)/ipte_part.lef,SLOW_LIB_FILES,6_final,$(PART_FINAL_VIEWS),build/ipte_part/6_final.spef)
	$(call part_view,fast,,FAST_LIB_FILES,6_final,$(PART_FINAL_VIEWS),build/ipte_part/6_final.spef)
	$(call part_view,typical,,TYPICAL_LIB_FILES,6_final,$(PART_FINAL_VIEWS),build/ipte_part/6_final.spef)
