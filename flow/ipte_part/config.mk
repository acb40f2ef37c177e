PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME = ipte_part
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_ROOT)/flow/ipte_part/func.sdc
export FUNC_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export PROJECT_ROOT

# LIBRARIES
# LVT first gives the flops and clock buffers; SLVT is left to synthesis and repair, within 32% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
# Yosys's FSM pass recodes counters and pointers and renames their registers, which the RTL check then cannot
# match; the registers keep their RTL encoding and names.
export SYNTH_ARGS = -noabc -nofsm
# Unpacked arrays are mapped to registers before the coarse pass, so that their flops keep the elements' names
# (flow/common/synth.tcl); with the stock script 2,995 registers were not shown equal to the RTL (run 25/11).
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl

# FLOORPLAN
# On the 169.56 x 129.33 um die, sized for 54% at the start of placement, global routing on M2 to M5 did not
# converge. At 194.40 x 140.40 um the horizontal layers were still short (M2 at 105% and M4 at 98% of their usable
# tracks, M3 at 67% and M5 at 43%), so the die is taller by a quarter as well.
export DIE_WIDTH = 194.40
export DIE_HEIGHT = 175.50
export CORE_MARGIN = 1.08

# MACROS
# The pending SRAM brings 523 pins into its channel, and each configuration pair 276 into theirs.
export PENDING_CHANNEL = 20.0
export PAIR_CHANNEL = 12.0
export MACRO_HALO = 2.0

# PINS
export PIN_LAYER = M5
# Rows kept free of global placement beside each span of south pins, for their port and hold buffers (um)
export PIN_KEEPOUT = 8.0

# POWER GRID
export GRID_PIN_LAYER = M6
export M5_STRAP_PITCH = 5.4
export M6_STRAP_PITCH = 5.4
export SRAM_STRAP_PITCH = 2.7

# PLACEMENT
export PLACE_DENSITY = 0.50
# At 35% the logic above the bank still overflowed M2 and M4 in its middle, while M3 and M5 had room.
export PLACE_ROUTABILITY = 1
export MAX_SIGNAL_LAYER = M5
export PLACE_MAX_DISPLACEMENT = 80 80
export REPAIR_TNS = 100
export MAX_WIRE_LENGTH = 150
export PLACED_UTILISATION_MAX = 70

# SCAN CHAINS
# Each clock with the scan_in and scan_out indices of its chains
export SCAN_CHAINS = core_clk:0,1
export SCAN_ENABLE_PORT = scan_en

# CLOCK TREE
export CTS_WIRE_LAYER = M5
# SLVT tree buffers took the ungated registers' mean latency from 283 to 246 ps, which the insertion limit needs.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CLOCK_GATE_CELL = ICGx*
export CLOCK_GATE_CLONE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_SINKS = 10
export CLOCK_GATE_GROUP = 6
# A clone serves at most CLOCK_GATE_SINKS registers within CLOCK_GATE_DIAMETER um; one that spanned 83 um arrived
# 60 ps after the rest.
export CLOCK_GATE_DIAMETER = 20
export CLOCK_GATE_BALANCE = 10
export CTS_DELAY_BUF = BUFx2_ASAP7_75t_L
# Register groups more than the window (ps) ahead of the latest group get a delay buffer, in at most this many passes
export CLOCK_TRIM_WINDOW = 60
export CLOCK_TRIM_PASSES = 4

# TIMING REPAIR AFTER THE TREE
# Routed setup read 10.4 ps worse than after repair at global route (run 25/08: -23.9 to -34.3 ps), so repair
# aims 20 ps above zero. The hold margin covers flat timing across the levels (4 to 6 ps worse than the partition
# alone) and the step from estimated to extracted wires. Each repair takes only the worst of the failing endpoints
# (a tenth after the tree, a twentieth after global route), since one pass over all of them takes hours at this size.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
export TREE_REPAIR_TNS = 10

# GLOBAL ROUTE
# With the scan chains in bands the layers are used to 30 to 40%, and the only overflow left after the extra
# iterations (32 gcell edges, at most 1 each) was in the rows beside the east pin span, where the fill inputs' hold
# buffers stand. The horizontal layers keep a little less in reserve, as the router proposed.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.15 M5 0.2
# Extra iterations of global routing before it gives up and writes its congestion report. One iteration took about
# two minutes on the partition and five on the top.
export ROUTE_CONGESTION_ITERATIONS = 100
# Routed slews passed the 320 ps limit on 34 pins (at most 344 ps) after repair at a margin of 10%.
export SLEW_MARGIN = 20
# The clock gates' scan enable gets a buffer in each tile of this size (um) before global routing
export SCAN_ENABLE_TILE = 20
export SCAN_ENABLE_BUFFER = BUFx4f_ASAP7_75t_L
export CAP_MARGIN = 10
export ROUTE_REPAIR_TNS = 5
# Hold that the repair stage and the swap stage mend in place by slower thresholds (flow/common/swap.tcl); sign-off
# read the mean clock arrival of the port budgets 2.4 ps earlier than the flow on run 25/15.
export ECO_HOLD_MARGIN = 5
# Setup that the swap stage mends in place by faster thresholds on the extracted wires, leaving alone every cell
# with less hold slack than the guard. On the final wires of run 28/05 (-29.7 ps after the repair stage's new route)
# 101 cells in six rounds gave +5.3 ps with hold unchanged at +7.1 ps.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_GUARD = 15
# Setup slack (ps) that every pin of a launching register must have before the repair stage swaps it one threshold
# slower for hold.
export ECO_REGISTER_SETUP_GUARD = 20

# VIEWS FOR THE TOP
# The top is built on views of the routed partition, so that its trunk is balanced against the latency and the
# pin timing that the partition has once routed; CI builds the top's synthesis on the placed partition instead.
export VIEW_SOURCE = 6_final
