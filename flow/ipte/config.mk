PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = ipte
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_ROOT)/flow/ipte/func.sdc
export FUNC_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export PROJECT_ROOT

# LIBRARIES
# The partitions enter as hardened macros: the abstract and the timing views written from the placed partition.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export PART_BUILD = $(PROJECT_ROOT)/build/ipte_part
export ADDITIONAL_LEFS = $(PART_BUILD)/ipte_part.lef
export ADDITIONAL_LIBS = $(PART_BUILD)/ipte_part_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_BUILD)/ipte_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_BUILD)/ipte_part_fast.lib

# SYNTHESIS
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# Two rows of four partitions, all R0; the die follows from the partition's size and these strips. The M7 strap
# pitch is a multiple of the site width and of the M7 track pitch.
export CORE_MARGIN = 1.08
export WEST_STRIP = 14.0
export EAST_STRIP = 4.0
export SOUTH_STRIP = 30.0
export NORTH_STRIP = 10.0
export ROW_CHANNEL = 12.0
export CHANNEL_MAX = 12.0
export M7_STRAP_PITCH = 6.912
export MACRO_HALO = 1.0

# PINS
export PIN_LAYER = M5
export PIN_LAYER_WEST = M4
export CLOCK_PIN_Y = 8.0

# POWER GRID
export M5_STRAP_PITCH = 5.4
export M6_STRAP_PITCH = 5.4
export M7_STRAP_OFFSET = 1.0
export M8_STRAP_PITCH = 12.8
export M9_STRAP_PITCH = 25.0

# PLACEMENT
export PLACE_DENSITY = 0.60
export PLACE_ROUTABILITY = 0
export MAX_SIGNAL_LAYER = M7
export PLACE_MAX_DISPLACEMENT = 80 80
export REPAIR_TNS = 100
export MAX_WIRE_LENGTH = 150
export PLACED_UTILISATION_MAX = 60

# SCAN CHAINS
# Each clock with the scan_in and scan_out indices of its chains; the partitions' chains use 0 to 15.
export SCAN_CHAINS = core_clk:16,17,18 ring_clk:19

# CLOCK TREE
# The trunk is placed by script from the corner entry and balanced to the partition pins; the trees below its taps
# come from the tree builder. Trunk buffers are SLVT to keep the trunk within its share of the insertion delay.
# Its runs are 140 um long at most, near the shortest delay per micron for this buffer on M6 and M7 at the slow
# corner. The trunk wire is M6 (horizontal) and M7 (vertical): resistance and capacitance per micron, horizontal
# then vertical, as the platform gives them.
export CTS_WIRE_LAYER = M5
export CTS_TRUNK_BUF = BUFx12f_ASAP7_75t_SL
export CTS_TRUNK_DISTANCE = 140
export CTS_TRUNK_WIRE = 0.0119 0.176 0.0125 0.147
export CTS_TAP_BUF = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
# A clock gate with this many registers has a tap of its own
export CTS_GATE_TAP_SINKS = 64
export CTS_DELAY_BUF = BUFx2_ASAP7_75t_L
# A link of the delay chains at the slow corner plus the fast corner, before one has been measured
export CTS_DELAY_ESTIMATE = 35
export CTS_TRIM_PASSES = 8

# TIMING REPAIR AFTER THE TREE
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TREE_REPAIR_TNS = 10
# Setup repair stops after this many moves (see cts.tcl); 300 took two minutes and left TNS at a third.
export TREE_REPAIR_ITERATIONS = 300

# GLOBAL ROUTE
export ROUTE_LAYER_ADJUSTMENTS = M2 0.3 M3 0.25 M4 0.2 M5 0.2
# Extra iterations of global routing before it gives up and writes its congestion report. One iteration took about
# two minutes on the partition and five on the top.
export ROUTE_CONGESTION_ITERATIONS = 100
export SCAN_ENABLE_PORT = scan_en
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export ROUTE_REPAIR_TNS = 5
export ROUTE_REPAIR_ITERATIONS = 300

# GDS
# The partition's GDS is merged once it exists; until then its cell is left empty.
export ADDITIONAL_GDS = $(wildcard $(PART_BUILD)/6_final.gds)
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),,ipte_part)
