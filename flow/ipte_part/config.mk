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
export SYNTH_ARGS = -noabc

# FLOORPLAN
# Sized for 54% at the start of placement. The width plus a channel of 10 to 12 um must be a multiple of the
# top's M7 strap pitch (6.912 um), which sets the column pitch of the top.
export DIE_WIDTH = 169.56
export DIE_HEIGHT = 129.33
export CORE_MARGIN = 1.08

# MACROS
export PENDING_CHANNEL = 12.0
export PAIR_CHANNEL = 8.0
export MACRO_HALO = 2.0

# PINS
export PIN_LAYER = M5

# POWER GRID
export GRID_PIN_LAYER = M6
export M5_STRAP_PITCH = 5.4
export M6_STRAP_PITCH = 5.4
export SRAM_STRAP_PITCH = 2.7

# PLACEMENT
export PLACE_DENSITY = 0.62
export MAX_SIGNAL_LAYER = M5
export PLACE_MAX_DISPLACEMENT = 80 80
export REPAIR_TNS = 100
export MAX_WIRE_LENGTH = 150
export PLACED_UTILISATION_MAX = 70

# SCAN CHAINS
# Each clock with the scan_in and scan_out indices of its chains
export SCAN_CHAINS = core_clk:0,1

# VIEWS FOR THE TOP
export VIEW_SOURCE = 3_4_place_detail
