# function checks, the model and the four-state reset simulations

CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# the REVISION tie cells
TIE_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
json_files = $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
SRAM_MODELS = tb/macros/fakeram7_128x64.sv tb/macros/fakeregfile_128x64.sv

.PHONY: model-test fourstate fourstate-tile fourstate-top function-tile function-top early-top ci-all

model-test:
	$(PYTHON) model/test_model.py

fourstate: fourstate-tile fourstate-top

# the clock gate's kit model comes from the platform, as in synthesis
fourstate-tile:
	@mkdir -p build/fourstate
	iverilog -g2012 -o build/fourstate/tile.vvp -s srq_tile_fourstate_tb \
	  $(call json_files,designs/srq_tile.json) $(CELL_MODELS) tests/fourstate/srq_tile_fourstate_tb.sv
	vvp -n build/fourstate/tile.vvp | tee build/fourstate/tile.log
	grep -q "^FOURSTATE PASS" build/fourstate/tile.log

fourstate-top:
	@mkdir -p build/fourstate
	iverilog -g2012 -gsupported-assertions -o build/fourstate/top.vvp -s srq_top_fourstate_tb \
	  $(call json_files,designs/srq_top.json) $(SRAM_MODELS) $(CELL_MODELS) $(TIE_MODELS) \
	  tests/fourstate/srq_top_fourstate_tb.sv
	vvp -n build/fourstate/top.vvp | tee build/fourstate/top.log
	grep -q "^FOURSTATE PASS" build/fourstate/top.log

function-tile:
	signoff run signoff/srq_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/srq_tile

function-top:
	signoff run signoff/srq_top.toml --only lock,design,bench,mutants,coverage --out build/ci/srq_top

# the top's early check reads its synthesized netlist, with the tiles and SRAMs by their views
early-top: srq_top-synth
	signoff run signoff/srq_top.toml --early build/srq_top/results/asap7/srq_top/base/1_2_yosys.v --out build/signoff_early/srq_top
