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
export SRAM_LEF_COPY = $(BUILD_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Corners and derates
export CORNERS = slow fast
export EXTRACT_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export EXTRACT_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)
export OCV_DERATE = 0.05
export SRAM_DERATE = 0.10

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Flat synthesis. With the larger modules kept, the rtl check matched 1,512
# of 5,335 registers to no equal next state, although the bench passed on
# both netlists. The flat netlist passes it, and the boundaries no longer stop
# constant propagation (40,215 cells against 48,152).
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 12000
export SKIP_REPORT_METRICS = 1

# Floorplan
# The core was sized at RTL freeze for 48% utilization of the frozen netlist
# at 1.25 : 1, and is fixed from then on, because the outline is a limit.
export CORE_WIDTH = 2611.42
export CORE_HEIGHT = 2088.96
export CORE_MARGIN = 10
export MACRO_CHANNEL = 100
export MACRO_CHANNEL_MIN = 60
export MACRO_EDGE_CHANNEL = 40
export MACRO_HALO = 10
# The tile block sits 48 um south of the core's centre, which widens the
# channel below the north row from 121 to 170 um. With 121 um the detailed
# route stalled there (met1 and met3 about 90% used on the global routes).
export MACRO_TILE_SHIFT = 48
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

# Spare cells
# Each region gets the same set, placed in the least dense window near the
# median of its cells. The counts follow the revision-B patch's own gates
# (about 60 mux2, 50 nand2, 26 inverters, 17 nor2 and 11 a21oi): with four
# mux2 and four nand2 a region, the patch on the thirteenth closing run's
# route added 167 cells against the 150 allowed.
export SPARE_CELLS = mux2_1 10 nand2_1 9 nor2_1 6 a21oi_1 4 inv_2 6 sdfrtp_1 2
export SPARE_REGIONS = issue warp?issue* coordinate warp?coordinate* output warp?output_buffer*
export SPARE_BIN = 10
export SPARE_RADIUS = 250
export SPARE_PITCH = 10
export SPARE_PADDING = 4

# Clock tree
export CTS_TRUNK_BUFFER = sky130_fd_sc_hd__clkbuf_16
# A clkbuf_16 drives about 1 mm of met3 (0.2 pF) with a sharp edge, so the
# trunk needs few stages.
export CTS_TRUNK_SPACING = 1100
export CTS_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CTS_ROOT_BUF = sky130_fd_sc_hd__clkbuf_16
export CTS_REGION_SINKS = 256
# Region roots stand this far apart (um) along the channel, in lanes this
# far (um) above and below its middle, with this many sites kept free at
# either side.
export CTS_ROOT_SPACING = 14
export CTS_ROOT_LANE = 8
export CTS_ROOT_PADDING = 3
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 50
export MIN_CLOCK_ROUTING_LAYER = met3

# Clock wires longer than the trunk's spacing get a buffer, and setup is
# repaired after the tree with a margin for what global routing takes.
export CTS_MAX_WIRE_LENGTH = 1100
export CTS_SETUP_MARGIN = 0.10

# Branch balancing: delay cells with their delay at the slow corner in front
# of a leaf buffer, as timed in the tree. The tree's slow edges make them
# about a quarter slower than the Liberty tables give for a sharp input.
export CTS_DELAY_CELLS = sky130_fd_sc_hd__clkdlybuf4s50_2 0.95 sky130_fd_sc_hd__clkdlybuf4s25_2 0.47 \
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.35 sky130_fd_sc_hd__clkbuf_2 0.20
export CTS_BALANCE_SPLIT_CELL = sky130_fd_sc_hd__clkbuf_4
export CTS_BALANCE_TOLERANCE = 0.10
export CTS_BALANCE_GROUP_PINS = 4
export CTS_BALANCE_ROUNDS = 10
# Leaf nets whose registers see an edge over CTS_LEAF_SLEW at the slow
# corner on the placement estimate are regrouped into spans of at most
# CTS_LEAF_SPAN_UM, each behind a buffer of its own: the smaller one for up
# to CTS_LEAF_SINKS sinks, else the larger. The estimate read 333 clock pins
# over 0.20 ns where the routed block had 379, so the limit keeps a margin.
export CTS_LEAF_SLEW = 0.16
export CTS_LEAF_SPAN_UM = 200
export CTS_LEAF_SINKS = 8
export CTS_LEAF_BUFFERS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export HOLD_SLACK_MARGIN = 0.05

# Signal repair after the tree and on the global routes
# The slew margin of 30% covers the antenna diodes and what extraction adds
# to the estimate. The signed block kept 20% and broke the slew limit on 542
# pins, most of them on long nets that carry diodes. At 35% repair_design
# stopped with a segmentation fault on this block.
export REPAIR_SLEW_MARGIN = 30

# Routing
# No tracks are held back. A reserve of 45% on met1 and 35% on met2 left
# 3,936 overflows, and 25% on both still overflowed, all along the SRAM pin
# edges, where the router then spilled over the macros. Global routing must
# end without overflow, and detailed routing starts only within these limits
# of timing met.
export GRT_LAYER_ADJUSTMENTS = met1 0 met2 0 met3 0 met4 0
# The flat netlist's full route after the repairs left 12 overflows on the
# channel above tile bank 3 after 30 rounds, and none after 100.
export GRT_CONGESTION_ITERATIONS = 100
# Detailed routing starts only with setup within 0.05 ns of met at global
# route, because the ECO stage repairs tens of nets, not a class of paths.
export ROUTE_SETUP_LIMIT = -0.05
export ROUTE_SETUP_MARGIN = 0.10
# Longest wire (um) that one driver takes on at global route. At 400 um the
# wire buffers took setup at global route to -0.200 ns on the fourth closing
# run's tree, and at 500 um to -0.033 ns.
export ROUTE_MAX_WIRE_LENGTH = 500
export ROUTE_HOLD_LIMIT = -0.02
export DRT_END_ITERATION = 30
# No repair round after the detailed route. A round of 733 diodes took a
# second route of nearly two hours and left 40 antenna nets, and the next
# made 967 markers. What the global repair misses stands as an open item.
export DRT_ANTENNA_ROUNDS = 0
export SRAM_ANTENNA_GATE_AREA = 0.06
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS = 5
export ANTENNA_RATIO_MARGIN = 30
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# Decap cells with their capacitance in pF, from the gate area of each cell
# at 8.4 fF/um2, and the total to place.
export DECAP_CELLS = sky130_fd_sc_hd__decap_12 0.056 sky130_fd_sc_hd__decap_8 0.034 \
  sky130_fd_sc_hd__decap_6 0.024 sky130_fd_sc_hd__decap_4 0.0125 sky130_fd_sc_hd__decap_3 0.007
export DECAP_TARGET_PF = 500

# Timing ECO on the routed block
# Clock pins are held to 0.20 ns at the slow corner, which is 150 ps at the
# typical one with a margin (the ratio was 1.41 to 1.56 on the flat tree).
export ECO_CLOCK_SLEW_SLOW = 0.20
# Each detailed route of the ECO runs in a session of its own: the first,
# then one after each stop on a broken net, each round of taking the wires
# off the nets of its markers, and each antenna round. An edit round that
# leaves violations is followed by another, up to ECO_EDIT_ROUNDS. The
# stage runs at most ECO_SESSIONS sessions, and the last one keeps what it
# routed. In the fourth closing run the third antenna round of the second
# edit round left one net (19, 3, then 1 nets a round). A third edit round
# mends what the second one's repairs leave, and buffers the pins that its
# antenna rounds could not bring under the rule. In the fourteenth closing
# run the third edit round still left 5 pins up to 12 ps over the slew
# limit, so a fourth may follow.
export ECO_ANTENNA_ROUNDS = 5
export ECO_MARKER_ROUNDS = 4
export ECO_EDIT_ROUNDS = 4
# Input pins that the antenna rounds leave over the rule are buffered in the
# next edit round by this cell, whose input has a large gate area
export ECO_ANTENNA_BUFFER = sky130_fd_sc_hd__buf_16
export ECO_SESSIONS = 24
# Data nets are held to the SDC's 0.5 ns slew limit less DPL_SLEW_MARGIN, by
# up to this many rounds of sizing up their drivers
export ECO_SLEW_LIMIT = 0.5
export ECO_SIZE_ROUNDS = 4
# A slow net whose driver is already the largest of its kind is split by a
# chain of these buffers, one every ECO_SPLIT_SPAN um at most between driver
# and loads, if it has this much setup slack (ns) for the buffers' delay
export ECO_SPLIT_BUFFER = sky130_fd_sc_hd__buf_8
# A clock net over the limit keeps its buffers, and the tree's dummy loads on
# it are shrunk to this cell. A clock net over the limit without dummy loads
# gets this buffer halfway between its driver and its loads.
export ECO_DUMMY_LOAD = sky130_fd_sc_hd__clkinv_1
export ECO_CLOCK_REPEATER = sky130_fd_sc_hd__clkbuf_16
export ECO_SPLIT_SLACK = 0.5
export ECO_SPLIT_SPAN = 300
# A data net whose pins lie within this half perimeter (um) is not split,
# since its edge is the driver's own. Where it still breaks ECO_SLEW_LIMIT,
# its loads are buffered beside the driver by this small cell.
export ECO_SPLIT_MIN_SPAN = 100
export ECO_NEAR_BUFFER = sky130_fd_sc_hd__buf_4
# A rerouted net whose new guides are longer than this ratio of its old
# ones, plus the allowance (um), is given the box of its pins, widened by
# the margin (um), as its guide
export ECO_DETOUR_RATIO = 1.5
export ECO_DETOUR_ALLOWANCE = 100
export ECO_DETOUR_MARGIN = 20

# IR drop on the placed block
export IR_CORNER = fast
export IR_SRAM_EXTRA_MW = 6.0
