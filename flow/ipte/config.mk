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
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PART_BUILD)/ipte_part_typical.lib

# SYNTHESIS
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
# Yosys's FSM pass recodes counters and pointers and renames their registers, which the RTL check then cannot
# match; the registers keep their RTL encoding and names.
export SYNTH_ARGS = -noabc -nofsm
# Unpacked arrays are mapped to registers before the coarse pass, so that their flops keep the elements' names, and
# every register is kept (flow/common/synth.tcl). With the stock script synthesis merged the four north relays'
# registers, which all take the same broadcast inputs, into one set that drove every north partition, and the
# per-partition copies of the read and write selects likewise; the RTL check then left 559 registers unpaired.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_KEEP_REGISTERS = 1

# FLOORPLAN
# Two rows of four partitions, all R0; the die follows from the partition's size and these strips. The M7 strap
# pitch is a multiple of the site width and of the M7 track pitch.
export CORE_MARGIN = 1.08
export WEST_STRIP = 14.0
export EAST_STRIP = 4.0
# At a south strip of 30 um, a row channel of 12 um and column channels of 6 um, the first pass of global routing
# left 695,990 overflow: about 1,900 nets crossed the south strip under u_part_1 where its horizontal layers hold
# about 1,480, about 660 crossed the row channel where it holds about 590, and about 400 ran up each middle column
# channel (2,824 repair buffers stood in the channels) where it holds about 300. At 48 um the strip still carried
# about 2,080 nets under u_part_1 and its M2 overflowed. At 60 um, with M7 open over the partitions, the first pass
# still overflowed horizontally under the AXI master (x = 275 to 400 um, about 9,300) and sent broadcast wires
# over the bottom of the partitions, and the row channel at 18 um did the same into the north row. The column
# channels take no cells (flow/ipte/macros.tcl), so the wires between the rows cross the partitions on M7. Within
# the specification's 12 um for a plain channel the column pitch is 29 strap pitches and each channel 6.048 um
# wide, since 30 pitches would leave 12.96 um.
export SOUTH_STRIP = 76.0
export NORTH_STRIP = 10.0
export ROW_CHANNEL = 24.0
export CHANNEL_MAX = 12.0
export M7_STRAP_PITCH = 6.912
export MACRO_HALO = 1.0
# Rows are cut this far east and west of each partition, which takes the whole of each column channel
export TAP_HALO_X = 6.5

# PINS
export PIN_LAYER = M5
export PIN_LAYER_WEST = M4
export CLOCK_PIN_Y = 8.0
# Span of the south edge for the AXI read channel (um)
export AXI_READ_PIN_SPAN = 360-480

# POWER GRID
export M5_STRAP_PITCH = 5.4
export M6_STRAP_PITCH = 5.4
export M7_STRAP_OFFSET = 1.0
export M8_STRAP_PITCH = 6.4
export M9_STRAP_PITCH = 6.25
export GRID_HALO = 0.5

# PLACEMENT
# In run 25/14 the cells of the AXI master's gather and fill paths (x = 270 to 400 um in the south strip) stood at
# the placer's target of 60%, global routing met capacity there only after 7 extra iterations, and the detailed
# router's last violations stayed in few places (its 14th and 15th iterations ran on about one thread, 16 and
# 18 minutes each, and left 1,083). The target is lowered so that the strip's cells spread.
export PLACE_DENSITY = 0.40
export PLACE_ROUTABILITY = 0
export MAX_SIGNAL_LAYER = M7
# Global placement leaves about 1,000 cells over the partitions and repair adds buffers there; the nearest sites
# are in the strips, up to 88 um away from a partition's middle, since the column channels take no cells.
export PLACE_MAX_DISPLACEMENT = 100 120
export REPAIR_TNS = 100
# The wires between the rows cross a partition on M7, 200 to 300 um with no site on the way, so no repeater is
# asked for below 400 um; slew repair still buffers the long wires of the strips.
export MAX_WIRE_LENGTH = 400
# Signal wires for placement: resistance in kilohm and capacitance in fF per micron, across then upright, each the
# mean of the platform's layer values weighted by the wire length that run 25/14's detailed route put on each
# layer (M2, M4 and M6 across: 373, 439 and 288 mm; M3, M5 and M7 upright: 315, 128 and 429 mm). The first
# estimate took M7 alone upright (0.0125, 0.147), and placement then read +11.0 ps where the global routes read
# -283.5 ps. The platform's single estimate (0.0323, 0.173) made every wire across a partition ask for a repeater.
export SIGNAL_WIRE_RC = 0.0269 0.184 0.0221 0.153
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
# The horizontal layers keep a little less in reserve, as at the partition, whose detailed route was clean with it.
export ROUTE_LAYER_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.15 M5 0.2
# Global routing reads these blocks as plain cells while it builds its grid, so M7 over them stays open
# (flow/common/blocks.tcl).
export GRT_CROSSABLE_BLOCKS = ipte_part
# Extra iterations of global routing before it gives up and writes its congestion report. One iteration took about
# two minutes on the partition and five on the top.
export ROUTE_CONGESTION_ITERATIONS = 100
export SCAN_ENABLE_PORT = scan_en
export TEST_MODE_PORT = test_mode
# Routed slews exceed the global routes' by tens of percent on long nets (at the partition, 377 ps on the global
# routes against 527 ps routed), and the top has no repair on its routed database.
export SLEW_MARGIN = 20
# The repair before global routing reads placement estimates, on which placement's repair left the nets that cross
# a partition at 224 to 288 ps. At 20% it found 2,450 misses and added 4,790 buffers on run 29/01, against 591 at 10%
# on run 28/06; the rounds on the global routes keep SLEW_MARGIN.
export ESTIMATE_SLEW_MARGIN = 10
export CAP_MARGIN = 10
# The trunk on M6 and M7, routed first and alone. Global routing had put its runs along the south edge on M4, and
# on these layers the trunk arrives as the tree stage balanced it (316.7 against 312.0 ps at the east column node
# of run 25/16). The other clock nets keep M4 to M7: with all of them on M6 and M7, every link between delay cells
# got a via stack from M1, and the detailed routes of runs 26/01 and 26/02 stalled at 650 to 1,000 violations on
# M2 to M4. A trunk net is a clock net of at least CLOCK_TRUNK_SPAN um driven by a cell that the tree stage fixed.
export CLOCK_ROUTING_LAYERS = M4-M7
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_TRUNK_SPAN = 40
# Repair on the global routes in three rounds (flow/common/route_global.tcl). In a trial on the tree stage of run
# 25/16's settings with the AXI read pins in the middle, setup went from -309.0 to -204.5, -167.8 and -150.0 ps
# after the rounds, TNS from -92.7 to -35.9 ns, and hold from -74.3 to -4.4 ps; the rounds took 25 minutes at 4
# threads (runs/top_global_route_timing.rst).
export ROUTE_REPAIR_ROUNDS = 2
export ROUTE_REPAIR_TNS = 100
export ROUTE_REPAIR_ITERATIONS = 2000
export SKIP_ROUTE_REPAIR = 0
# The repair stage on the routed database (5_4_eco) routes every net again, which at the top is another detailed
# route of about three hours (run 25/14's took longer than that); in this pass it only reports the extracted timing and
# keeps the routed database.
export SKIP_ECO_REPAIR = 1
# What setup and hold miss on the final wires is mended in the swap stage by threshold swaps alone, which need no
# new route (flow/common/swap.tcl). Cells with less hold slack than the guard keep their threshold.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_GUARD = 15
export ECO_HOLD_MARGIN = 5

# DETAILED ROUTE
# Run 25/16's detailed route had 3 violations after 42 iterations (2 h 24 min at 8 threads). Its later stubborn-tile
# iterations took 17 to over 60 minutes each, and three hours went on two of those violations, so the router stops
# after 42 iterations and the violations left stand at sign-off.
export ROUTE_DETAIL_ITERATIONS = 42
export ROUTE_DETAIL_REPORT_STEP = 2

# GDS
# The partition's GDS is merged once it exists; until then its cell is left empty. The SRAMs have only abstracts in
# the kit, so their cells stay empty in the partition's GDS, as at the partition's own merge.
export ADDITIONAL_GDS = $(wildcard $(PART_BUILD)/6_final.gds)
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fakeram.*,fakeram.*|ipte_part)
