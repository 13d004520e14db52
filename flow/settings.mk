# Kenora-EC flow settings

# Design and platform
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export DESIGN_NAME = kenora_ec
export PLATFORM = sky130hd
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk
export NUM_CORES ?= 8

# Libraries
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
export SLOW_LIB_FILE = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILE = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB_FILE = $(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_KIT_LIB = $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_KIT_LEF = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export MACRO_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Synthesis
export SYNTH_EFFORT = medium
export SYNTH_SDC_FILE = constraints/kenora_ec_func.sdc
# Keep enable flops out, since their scan twins add a second mux to every path
# Sort the list, which also drops the copies that each nested make would append again
export DONT_USE_CELLS := $(sort $(DONT_USE_CELLS) sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1)
SYNTH_VARIABLES = DESIGN_NAME SYNTH_EFFORT DONT_USE_CELLS

# Floorplan
export SDC_FILE = constraints/kenora_ec_flow.sdc
export CORE_UTILIZATION = 55
# Height over width, for an outline of 1.3:1
export CORE_ASPECT_RATIO = 0.77
export CORE_MARGIN = 20
export KEEP_OUT = 400 400
export TAP_DISTANCE = 14
export MACRO_PLACE_HALO = 5 5
export MACRO_PLACE_CHANNEL = 60 60
export MACRO_EDGE_SPACE = 20
export MACRO_HISTORY_EDGE_SPACE = 0
export MACRO_ROW_PITCH = 6.9
export MACRO_TOP_OFFSET = 0.8
export MACRO_CE_PATTERN = *u_ce_unit*
export MACRO_HISTORY_PATTERN = *u_history*
export IO_PLACER_H = met3
export IO_PLACER_V = met2
FLOORPLAN_VARIABLES = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN KEEP_OUT TAP_DISTANCE \
    MACRO_PLACE_HALO MACRO_PLACE_CHANNEL MACRO_EDGE_SPACE MACRO_HISTORY_EDGE_SPACE MACRO_ROW_PITCH \
    MACRO_TOP_OFFSET MACRO_CE_PATTERN MACRO_HISTORY_PATTERN IO_PLACER_H IO_PLACER_V

# Scan
export SCAN_CHAINS = dsp_clk 14 cnv_clk 1 hclk 1
# Reset synchronizers and the dsp release tree stay plain flops, off every chain
export SCAN_EXCLUDE = u_dsp_reset_sync.* u_cnv_reset_sync.* u_hclk_reset_sync.* u_dsp_reset_tree.*
SCAN_VARIABLES = SCAN_CHAINS SCAN_EXCLUDE

# Power grid
export PDN_RAIL_WIDTH = 0.48
export PDN_MET4_WIDTH = 1.6
export PDN_MET4_PITCH = 54.4
export PDN_MET5_WIDTH = 3.2
export PDN_MET5_PITCH = 54.4
export PDN_FEED_LENGTH = 10
PDN_VARIABLES = PDN_RAIL_WIDTH PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET5_WIDTH PDN_MET5_PITCH PDN_FEED_LENGTH

# Placement
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
# At 0.60 the logic packed into a third of the free area and global routing overflowed
# twice as much as at 0.45, for the same slack.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export OR_SEED = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export SRAM_LOAD_STRIP = 15
# Widest gap between two SRAMs that gets a soft blockage: the array's channels and the pass
# between the array and the history SRAM
export PLACE_BLOCKED_GAP = 200
PLACE_VARIABLES = MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_TIMING_DRIVEN \
    GPL_ROUTABILITY_DRIVEN OR_SEED CELL_PAD_IN_SITES_DETAIL_PLACEMENT SRAM_LOAD_STRIP PLACE_BLOCKED_GAP \
    DONT_USE_CELLS

# Clock tree
export MIN_CLOCK_ROUTING_LAYER = met3
# The dsp_clk trunk runs from the south pin to the middle of its registers. Trunk, roots and
# trees use inverters alone: at the slow corner a clkinv_16 stage took 0.09 to 0.37 ns where
# a clkbuf_16 stage took 0.23 to 0.56 ns, which brought dsp_clk from 4.26 to 3.41 ns.
export CTS_TRUNK_BUFFER = sky130_fd_sc_hd__clkinv_16
export CTS_TRUNK_SPACING = 700
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkinv_16
export CTS_BUFFERS = sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
# Skew bound of the tree builder, which leaves 0.15 ns of the 0.6 ns limit to routing
export CTS_MAX_SKEW = 0.45
export CTS_CLUSTER_SIZE = 12
# Leaf buffers placed by the flow behind clock gates of up to CTS_GATE_LEAF_LIMIT registers,
# with CTS_GATE_LEAF_SIZE registers a buffer
export CTS_GATE_LEAF_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_GATE_LEAF_SIZE = 12
export CTS_GATE_LEAF_LIMIT = 64
# Slew at the slow corner, about 150 ps at the typical one
export CTS_MAX_SLEW = 0.2
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.1
CTS_VARIABLES = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER CTS_TRUNK_BUFFER \
    CTS_TRUNK_SPACING CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_CLUSTER_SIZE CTS_GATE_LEAF_BUFFER \
    CTS_GATE_LEAF_SIZE CTS_GATE_LEAF_LIMIT CTS_MAX_SLEW SETUP_SLACK_MARGIN \
    HOLD_SLACK_MARGIN DONT_USE_CELLS

# Global routing
# met2 is held back by 0.2, not 0.3: the wires between the southern and eastern lanes run along
# the array's east edge to the pass, where met2 overflowed by 43 tracks at 0.3
export GRT_LAYER_ADJUSTMENTS = met1 0.4 met2 0.2 met3 0.1 met4 0.1
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30
GRT_VARIABLES = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS \
    ANTENNA_DIODE ANTENNA_RATIO_MARGIN SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN DONT_USE_CELLS

# Detailed routing and finish
DRT_VARIABLES = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER
FINISH_VARIABLES = FILL_CELLS

# Hand-off
# Each corner's Liberty and RC rules, slow with the largest RC and fast with the smallest
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_ss_100C_1v60 = $(SLOW_LIB_FILE) $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
HANDOFF_tt_025C_1v80 = $(TYPICAL_LIB_FILE) $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
HANDOFF_ff_n40C_1v95 = $(FAST_LIB_FILE) $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
