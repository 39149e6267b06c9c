# OpenROAD-flow-scripts settings for rqt_lane

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export RQT_FLOW_DIR := $(PROJECT_DIR)/flow

export PLATFORM = asap7
export DESIGN_NAME = rqt_lane
export DESIGN_NICKNAME = rqt_lane

# Sources and constraints
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(RTL_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/rqt_lane.func.sdc
export RQT_FUNC_SDC = $(SDC_FILE)

# Macros
SRAMS = fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The port drivers are the kit's RVT buffers, so their views are read too. RVT cells have no LEF
# here and are never placed.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export LAYER_PARASITICS_FILE = $(RQT_FLOW_DIR)/stage.tcl

# Synthesis
# Mapped for delay, since the stock adder map and ABC script leave the multipliers far short of
# 1 ns. ABC_AREA selects the flow's script that maps for delay, despite its name.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export POST_SYNTH_TCL = $(RQT_FLOW_DIR)/scan_free.tcl

# Floorplan
export POST_FLOORPLAN_TCL = $(RQT_FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(RQT_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(RQT_FLOW_DIR)/global_place_post.tcl

# Clock tree
# After global placement every clock gate is copied until each drives at most this many sinks
# within this span (um), which keeps the trees below the gates at two levels.
export RQT_GATE_MAX_SINKS = 100
export RQT_GATE_MAX_SPAN = 40
export PRE_CTS_TCL = $(RQT_FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -buf_list BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RQT_FLOW_DIR)/cts_post.tcl
export HOLD_SLACK_MARGIN = 10
# Run route-1 repaired setup to 0 ps and lost 0.3 ps to extraction at sign-off
export SETUP_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(RQT_FLOW_DIR)/grt_layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
