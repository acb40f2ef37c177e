# TOP CLOCK TREE, ROUTING AND FINAL VIEWS
TOP_TREE_SETTINGS = SIGNAL_WIRE_RC CTS_WIRE_LAYER CTS_TRUNK_WIRE CTS_TRUNK_BUF CTS_TRUNK_DISTANCE CTS_TAP_BUF CTS_BUF_LIST CTS_ROOT_BUF \
	CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_TAP_SINKS CTS_DELAY_BUF CTS_DELAY_ESTIMATE CTS_TRIM_PASSES \
	SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TREE_REPAIR_TNS TREE_REPAIR_ITERATIONS PLACE_MAX_DISPLACEMENT
TOP_ROUTE_SETTINGS = SIGNAL_WIRE_RC GRT_CROSSABLE_BLOCKS CLOCK_ROUTING_LAYERS SKIP_ROUTE_REPAIR ROUTE_REPAIR_ROUNDS ROUTE_LAYER_ADJUSTMENTS SCAN_ENABLE_PORT TEST_MODE_PORT SLEW_MARGIN CAP_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
	ROUTE_REPAIR_TNS ROUTE_REPAIR_ITERATIONS PLACE_MAX_DISPLACEMENT ROUTE_CONGESTION_ITERATIONS ESTIMATE_SLEW_MARGIN

# The partition's GDS is merged when it has been written; until then its cell stays empty in the top's GDS.
TOP_PART_GDS = $(wildcard build/ipte_part/6_final.gds)

# TOP CLOCK TREE
# The trunk is balanced against the partition latency in the partition's slow and fast views.
.PHONY: top-cts
top-cts: top-place
	$(call flow_step,ipte,4_1_cts,ipte/cts.tcl,3_5_place_late.odb,$(TOP_TREE_SETTINGS),build/ipte_part/ipte_part_slow.lib build/ipte_part/ipte_part_fast.lib)

# TOP ROUTING
# The trunk is routed first, alone, on its own layers, and the detailed router takes its guides from there.
.PHONY: top-route-trunk top-route-global top-route-detail
top-route-trunk: top-cts
	$(call flow_stage,ipte,4_2_trunk_route) \
	    --inputs flow/ipte/trunk_route.tcl flow/common/flow.tcl flow/common/blocks.tcl flow/ipte/func.sdc \
	        build/ipte/4_1_cts.odb \
	    --outputs build/ipte/4_2_trunk_route.guides \
	    --settings ASAP7_USE_VT CORNERS ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES MAX_SIGNAL_LAYER \
	        GRT_CROSSABLE_BLOCKS ROUTE_LAYER_ADJUSTMENTS CLOCK_TRUNK_LAYERS CLOCK_TRUNK_SPAN \
	    -- $(call flow_orfs,ipte) run RUN_SCRIPT=$(CURDIR)/flow/ipte/trunk_route.tcl RUN_LOG_NAME_STEM=4_2_trunk_route

top-route-global: top-route-trunk
	$(call flow_step,ipte,5_1_route_global,ipte/route_global.tcl,4_1_cts.odb,$(TOP_ROUTE_SETTINGS) CLOCK_TRUNK_LAYERS,flow/common/route_global.tcl flow/common/blocks.tcl build/ipte/4_2_trunk_route.guides)

top-route-detail: top-route-global
	$(call flow_step,ipte,5_2_route_detail,common/route_detail.tcl,5_1_route_global.odb,ROUTE_DETAIL_ITERATIONS ROUTE_DETAIL_REPORT_STEP)

# TOP REPAIR ON THE ROUTED DATABASE
# The routed wires are extracted in a session of their own; repair then reads them, and every net is routed again.
.PHONY: top-extract top-eco
top-extract: top-route-detail
	$(call flow_stage,ipte,5_3_extract) \
	    --inputs flow/common/extract.tcl flow/common/flow.tcl flow/ipte/func.sdc build/ipte/5_2_route_detail.odb \
	    --outputs build/ipte/5_3_extract.spef \
	    --settings ASAP7_USE_VT CORNERS ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
	    -- $(call flow_orfs,ipte) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=5_3_extract

top-eco: top-extract
	$(call flow_step,ipte,5_4_eco,common/eco.tcl,5_2_route_detail.odb,$(TOP_ROUTE_SETTINGS) SKIP_ECO_REPAIR,build/ipte/5_3_extract.spef flow/common/blocks.tcl flow/common/swap.tcl)

# THRESHOLD SWAPS
# The swaps are found on the repaired database's extracted wires and made by the final stage.
.PHONY: top-swap
top-swap: top-eco
	$(call flow_stage,ipte,5_5_swap) \
	    --inputs flow/common/swap_stage.tcl flow/common/swap.tcl flow/common/flow.tcl flow/ipte/func.sdc build/ipte/5_4_eco.odb \
	    --outputs build/ipte/5_5_swap.tcl \
	    --settings ASAP7_USE_VT CORNERS ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES ECO_SETUP_MARGIN ECO_HOLD_GUARD ECO_HOLD_MARGIN \
	    -- $(call flow_orfs,ipte) run RUN_SCRIPT=$(CURDIR)/flow/common/swap_stage.tcl RUN_LOG_NAME_STEM=5_5_swap

# TOP FINAL DATABASE, NETLIST, PARASITICS AND GDS
.PHONY: top-final
top-final: top-swap
	$(call flow_stage,ipte,6_final) \
	    --inputs flow/common/final.tcl flow/common/flow.tcl flow/ipte/func.sdc build/ipte/5_4_eco.odb build/ipte/5_5_swap.tcl \
	    --outputs build/ipte/6_final.odb build/ipte/6_final.v build/ipte/6_final.sdc \
	        build/ipte/6_final.spef $(TOP_ORFS_RESULTS)/6_final.def \
	    --settings ASAP7_USE_VT CORNERS ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES \
	    -- $(call flow_orfs,ipte) run RUN_SCRIPT=$(CURDIR)/flow/common/final.tcl RUN_LOG_NAME_STEM=6_final
	$(call flow_stage,ipte,6_gds) \
	    --inputs $(TOP_ORFS_RESULTS)/6_final.def $(TOP_PART_GDS) \
	    --outputs $(TOP_ORFS_RESULTS)/6_final.gds \
	    --settings ASAP7_USE_VT ADDITIONAL_LEFS ADDITIONAL_GDS GDS_ALLOW_EMPTY \
	    -- $(call flow_orfs,ipte) do-gds
	cp $(TOP_ORFS_RESULTS)/6_final.gds build/ipte/6_final.gds

# TOP HAND-OFF VIEWS
# The abstract and a timing model at each corner, from the final layout with its extracted wires, each corner in a
# session of its own. TOP_VIEW_SOURCE names another stage's database to write them from.
TOP_VIEW_SOURCE ?= 6_final
TOP_FINAL_VIEWS ?= build/ipte/final

top_view = $(call flow_stage,ipte,views_$(1)) \
	--inputs flow/ipte/views.tcl flow/common/flow.tcl flow/ipte/func.sdc build/ipte/$(TOP_VIEW_SOURCE).odb \
	    $(wildcard build/ipte/$(TOP_VIEW_SOURCE).spef) \
	--outputs $(TOP_FINAL_VIEWS)/ipte_$(1).lib $(2) \
	--settings $(3) \
	-- $(call flow_orfs,ipte) run RUN_SCRIPT=$(CURDIR)/flow/ipte/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
	    VIEW_CORNER=$(1) VIEW_SOURCE=$(TOP_VIEW_SOURCE) VIEW_DIR=$(CURDIR)/$(TOP_FINAL_VIEWS)

.PHONY: top-final-views
top-final-views: top-final
	$(call top_view,slow,$(TOP_FINAL_VIEWS)/ipte.lef,SLOW_LIB_FILES)
	$(call top_view,fast,,FAST_LIB_FILES)
	$(call top_view,typical,,TYPICAL_LIB_FILES)
