export DESIGN_NAME = srq_top
export DESIGN_NICKNAME = srq_top
export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export SRQ_TOP_FLOW = $(PROJECT_ROOT)/flow/srq_top

# libraries and corners
# The first Vt gives the flops, ties and clock buffers. Both SRAMs have only a
# typical Liberty view, which is read at every corner.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC

SRQ_SRAMS = fakeram7_128x64 fakeregfile_128x64
SRQ_SRAM_LEFS = $(foreach sram,$(SRQ_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRQ_SRAM_LIBS = $(foreach sram,$(SRQ_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# The tile's own views once its flow has written them, else the provisional
# abstract that flow/srq_top/tile_abstract.py makes from the tile's ports.
SRQ_TILE_VIEWS ?= $(PROJECT_ROOT)/build/srq_tile/results/asap7/srq_tile/base
ifneq ($(wildcard $(SRQ_TILE_VIEWS)/srq_tile.lef),)
export SRQ_TILE_LEF = $(SRQ_TILE_VIEWS)/srq_tile.lef
export SRQ_TILE_SLOW_LIB = $(SRQ_TILE_VIEWS)/srq_tile_WC.lib
export SRQ_TILE_TYPICAL_LIB = $(SRQ_TILE_VIEWS)/srq_tile_TC.lib
export SRQ_TILE_FAST_LIB = $(SRQ_TILE_VIEWS)/srq_tile_BC.lib
export SRQ_TILE_GDS = $(SRQ_TILE_VIEWS)/6_final.gds
else
export SRQ_TILE_LEF = $(PROJECT_ROOT)/build/srq_top/abstract/srq_tile.lef
export SRQ_TILE_SLOW_LIB = $(PROJECT_ROOT)/build/srq_top/abstract/srq_tile_slow.lib
export SRQ_TILE_TYPICAL_LIB = $(PROJECT_ROOT)/build/srq_top/abstract/srq_tile_typ.lib
export SRQ_TILE_FAST_LIB = $(PROJECT_ROOT)/build/srq_top/abstract/srq_tile_fast.lib
endif

export ADDITIONAL_LEFS = $(SRQ_TILE_LEF) $(SRQ_SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRQ_TILE_SLOW_LIB) $(SRQ_SRAM_LIBS)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRQ_TILE_SLOW_LIB) $(SRQ_SRAM_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRQ_TILE_FAST_LIB) $(SRQ_SRAM_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRQ_TILE_TYPICAL_LIB) $(SRQ_SRAM_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# constraints
# The flow reads the functional SDC with scan_en left free, so that the shift
# paths are placed and repaired too.
export SDC_FILE = $(PROJECT_ROOT)/constraints/srq_top.func.sdc
export SRQ_FLOW_SDC = $(SDC_FILE)
export SRQ_SCAN_EN_FREE = 1

# synthesis
# The tiles and SRAMs are black boxes, taken from their Liberty views. The
# tile's own units are left out of the sources, because slang passes the
# tile's genvars on to the black box as parameters, which Yosys refuses.
SRQ_JSON_FILES = $(shell python3 -c "import json, sys; print(' '.join(f for name in sys.argv[1:] for f in json.load(open(name))['files']))" $(1))
SRQ_SHARED_FILES = rtl/srq_pkg.sv rtl/srq_clock_gate.sv
SRQ_TILE_FILES = $(filter-out $(SRQ_SHARED_FILES),$(call SRQ_JSON_FILES,$(PROJECT_ROOT)/designs/srq_tile.json))
ifndef VERILOG_FILES
export VERILOG_FILES := $(addprefix $(PROJECT_ROOT)/,$(filter-out $(SRQ_TILE_FILES),$(call SRQ_JSON_FILES,$(PROJECT_ROOT)/designs/srq_top.json)))
endif
export SYNTH_HDL_FRONTEND = slang
# -nordff keeps the registers ahead of the M-step's logarithm tables apart
# from the tables' read ports: merged there, memory_map made them again under
# generated names (update_seq.mstep.total_fraction2 and the like), which the
# comparison with the RTL could not pair.
export SYNTH_ARGS = -noabc -nordff
export ADDER_MAP_FILE =
export SYNTH_SCRIPT = $(SRQ_TOP_FLOW)/synth.tcl

# floorplan
# Sizes in um. The die follows from the tile's LEF and these. The logic
# column beside the SRAM stack is 30 um: at 12 um, global route overflowed at
# the stack's south end, where the register file and the AHB side reach north
# past the first SRAM (run top_cts_2).
export SRQ_STRIP_WIDTH = 5
export SRQ_CHANNEL_WIDTH = 6
export SRQ_LOGIC_COLUMN = 30
export SRQ_SPINE_UTILIZATION = 50
export SRQ_SRAM_PITCH = 50
export SRQ_TILE_HALO = 1
export SRQ_SRAM_HALO = 2
export SRQ_M7_BAND_TRACKS = 8
export SRQ_M7_PERIOD_TRACKS = 24
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(SRQ_TOP_FLOW)/pdn.tcl

# placement
# With the stock step bound of 1.05 the placer diverged on the top after the
# M-step shrank: near iteration 400 the wirelength grew 50 times, cells were
# thrown over the tiles and the overflow then held at 0.84. A bound of 1.02
# took it down steadily, to 0.17 by iteration 1,050.
export PLACE_DENSITY = 0.45
export MAX_PLACE_STEP_COEF = 1.02
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SRQ_TOP_FLOW)/chains.tcl
export POST_GLOBAL_PLACE_TCL = $(SRQ_TOP_FLOW)/place.tcl

# clock tree
# Clock wires are estimated on M5, where the tree is routed. The SRAMs and
# tiles leave the core clock for the build. The SRAMs then join the register
# tree, and each tile a tree net early by the insertion delay that its
# Liberty view gives.
export LAYER_PARASITICS_FILE = $(SRQ_TOP_FLOW)/set_rc.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export PRE_CTS_TCL = $(SRQ_TOP_FLOW)/macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SRQ_TOP_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN = 10
# Setup is repaired 20 ps past zero after the tree and at global route: on
# top_route_1 the routed setup came out 38.5 ps worse than global route's
# estimate (-45.4 against -6.9 ps). Slews are repaired 20% inside the
# limit: the clock gate g_gate[4] ended at 401 ps against 320 once routed.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20

# global route
export SRQ_CLOCK_LAYERS = M5-M6
export PRE_GLOBAL_ROUTE_TCL = $(SRQ_TOP_FLOW)/route.tcl

# detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# final
# The tile's GDS is merged in. The kit's SRAM cells have no layout.
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = $(SRQ_TOP_FLOW)/final.tcl
export ADDITIONAL_GDS = $(SRQ_TILE_GDS)
