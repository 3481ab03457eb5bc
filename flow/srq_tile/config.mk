export DESIGN_NAME = srq_tile
export DESIGN_NICKNAME = srq_tile
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

# libraries and corners
# The first Vt gives the flops, ties and clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# constraints
export SDC_FILE = $(PROJECT_ROOT)/constraints/srq_tile.func.sdc
export SRQ_FLOW_SDC = $(SDC_FILE)

# synthesis
DESIGN_JSON = $(PROJECT_ROOT)/designs/srq_tile.json
ifndef VERILOG_FILES
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON)))
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# floorplan
export CORE_UTILIZATION = 58
export SRQ_CORE_SIDE = 92.34
export CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/srq_tile/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/srq_tile/place.tcl

# clock tree
# Clock wires are estimated on M5, where they are routed. The tree uses the
# wide RVT buffers, since its leaf slew must stay under 60 ps at TT.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/lib/set_rc.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/srq_tile/clock.tcl
# Sign-off read hold 3.6 ps under the flow's final figure, routing took
# another 5 ps from the tree's, and flat timing at the top reads 4 to 6 ps
# less again, so the tree and global route repair hold to 18 ps.
export HOLD_SLACK_MARGIN = 18

# global route
export SRQ_CLOCK_LAYERS = M5-M6
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/srq_tile/route.tcl

# detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# final
export USE_FILL = 0
# Vt recovery leaves every path with 15 ps of setup slack at least.
export SRQ_RECOVER_MARGIN = 15
