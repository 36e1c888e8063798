# msc flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_DIR)/build/msc

export DESIGN_NAME = msc
export DESIGN_NICKNAME = msc
export PLATFORM = sky130hd
export NUM_CORES ?= 8

# Sources
RTL_FILES ?= $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
CLOCKS_SDC = $(BUILD_DIR)/msc_clocks.sdc
FLOW_SDC ?= $(firstword $(wildcard $(PROJECT_DIR)/constraints/msc_flow.sdc) $(CLOCKS_SDC))
export FLOW_SDC

# Synthesis reads a copy of its SDC, which breaks a relative source, so it
# gets the clocks alone.
export SDC_FILE = $(CLOCKS_SDC)

# Libraries
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIB_SOURCE = $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
export SRAM_NAME
export SRAM_LIB = $(BUILD_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
export SRAM_LEF = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Corners and derates
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
export OCV_DERATE = 0.05
export SRAM_DERATE = 0.10

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# Flatten modules under 4,000 NAND2 equivalents into their parents. A kept
# boundary stops constant propagation, and the deblur adder trees then kept
# thousands of cells of constant logic.
export SYNTH_MINIMUM_KEEP_SIZE = 4000
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 12000
export SKIP_REPORT_METRICS = 1

# Floorplan
export CORE_UTILIZATION = 48
export CORE_ASPECT = 1.25
export CORE_MARGIN = 10
export MACRO_CHANNEL = 100
export MACRO_CHANNEL_MIN = 60
export MACRO_EDGE_CHANNEL = 40
export MACRO_HALO = 10
export SRAM_TOP_GRID = 6.9
export SRAM_TOP_OFFSET = 0.8
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14
export PIN_LAYER_HORIZONTAL = met3
export PIN_LAYER_VERTICAL = met2
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Power grid
export PDN_RAIL_WIDTH = 0.48
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 108.8
export PDN_MET5_WIDTH = 4.8
export PDN_MET5_PITCH = 108.8

# Scan
export SCAN_CHAINS_CLK = 8
export SCAN_CHAINS_HCLK = 1
export SCAN_END_EXCLUDE = *first_stage*

# Global placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# Detailed placement and repair
export DPL_SLEW_MARGIN = 20
export DPL_CAP_MARGIN = 20
export DPL_TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.0

# IR drop on the placed block
export IR_CORNER = fast
export IR_SRAM_EXTRA_MW = 6.0
