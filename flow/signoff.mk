CHECK_CPUS ?= $(FLOW_CPUS)
CHECK_RUN = taskset -c $(CHECK_CPUS)
CHECK_OUT = build/scripts
CHECK_JOBS ?= 3
# about 10 GB a session at the top
FLAT_TIMING_JOBS ?= 1
SRQ_TOP_SIGNED ?= build/srq_top/results/asap7/srq_top/eco
SRQ_TILE_VIEWS ?= build/srq_tile/results/asap7/srq_tile/base
SRAM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# Each check writes its log under build/scripts, prints it, and fails the
# target with the script's own status.
check_logged = mkdir -p $(CHECK_OUT) && { $(2) > $(CHECK_OUT)/$(1).txt 2>&1; status=$$?; cat $(CHECK_OUT)/$(1).txt; exit $$status; }

.PHONY: signoff signoff-tile signoff-top scan-shift-tile scan-shift-top scan-order-fault-top flat-timing clock-tree-tile clock-tree-top

# scan shift
# The tile runs in Icarus with the kit's Verilog models. The top, with
# sixteen tiles, runs in Verilator with models from the kit's Liberty.
scan-shift-tile:
	@$(call check_logged,scan_shift_tile,$(CHECK_RUN) $(PYTHON) scripts/scan_shift.py $(TILE_RESULTS)/6_final.v \
	  --work $(CHECK_OUT)/scan_shift_tile)

# The top's chains must also pass the tiles in the documented order.
scan-shift-top:
	@$(call check_logged,scan_shift_top,$(CHECK_RUN) $(PYTHON) scripts/scan_shift.py $(SRQ_TOP_SIGNED)/6_final.v \
	  --block $(TILE_RESULTS)/6_final.v --order tests/cases/scan_order_top.txt --simulator verilator \
	  --work $(CHECK_OUT)/scan_shift_top)

# the same on the order of release 1.0, which must fail on eight chains
scan-order-fault-top:
	@out=$$($(CHECK_RUN) $(PYTHON) scripts/scan_shift.py $(SRQ_TOP_SIGNED)/6_final.v --block $(TILE_RESULTS)/6_final.v \
	  --order tests/cases/scan_order_top_ascending.txt --simulator verilator --work $(CHECK_OUT)/scan_order_fault_top 2>&1); \
	  status=$$?; echo "$$out" | grep "^error: chain"; echo "$$out" | tail -n 1; \
	  test $$status -eq 1 && test $$(echo "$$out" | grep -c "^error: chain .* passes") -eq 8

# flat timing of the top with every tile's netlist and parasitics, and the
# tile's views held to it at every tile pin, all as delivered (make handoff)
# A name in the delivered SDC that the netlist lacks fails the session. The
# shift sessions time scan_en into every scan flop's SE pin. The top's views
# are held to flat timing at every port, at each corner, measured from the
# constraints that views.tcl wrote them from.
flat-timing:
	@$(call check_logged,flat_timing,$(CHECK_RUN) $(PYTHON) scripts/flat_timing.py --top srq_top \
	  --netlist $(HANDOFF_DIR)/srq_top/srq_top.v --spef $(HANDOFF_DIR)/srq_top/srq_top.spef \
	  --block srq_tile $(HANDOFF_DIR)/srq_tile/srq_tile.v $(HANDOFF_DIR)/srq_tile/srq_tile.spef \
	  --view srq_tile SS $(HANDOFF_DIR)/srq_tile/srq_tile_WC.lib --view srq_tile FF $(HANDOFF_DIR)/srq_tile/srq_tile_BC.lib \
	  --sdc func $(HANDOFF_DIR)/srq_top/srq_top.func.sdc --sdc shift $(HANDOFF_DIR)/srq_top/srq_top.shift.sdc --shift-mode shift \
	  --corner SS WC_NLDM_LIB_FILES --corner FF BC_NLDM_LIB_FILES --config flow/srq_top/config.mk \
	  --top-view SS WC_NLDM_LIB_FILES $(HANDOFF_DIR)/srq_top/srq_top_WC.lib \
	  --top-view TT TC_NLDM_LIB_FILES $(HANDOFF_DIR)/srq_top/srq_top_TC.lib \
	  --top-view FF BC_NLDM_LIB_FILES $(HANDOFF_DIR)/srq_top/srq_top_BC.lib --top-view-sdc constraints/srq_top.func.sdc \
	  $(addprefix --lib ,$(SRAM_LIBS)) --jobs $(FLAT_TIMING_JOBS) --out $(CHECK_OUT)/flat_timing)

# clock trees
# The tile's tree is held to its design target of 60 ps at TT. The top's has
# no target of its own, so only the library's and the SDC's limits apply.
clock-tree-tile:
	@$(call check_logged,clock_tree_tile,$(CHECK_RUN) $(PYTHON) scripts/clock_tree.py --design srq_tile \
	  --odb $(TILE_RESULTS)/6_final.odb --spef $(TILE_RESULTS)/6_final.spef \
	  --sdc func constraints/srq_tile.func.sdc --sdc shift constraints/srq_tile.shift.sdc --shift-mode shift \
	  --corner WC WC_NLDM_LIB_FILES --corner TC TC_NLDM_LIB_FILES --corner BC BC_NLDM_LIB_FILES \
	  --config flow/srq_tile/config.mk --limit TC 60 --jobs $(CHECK_JOBS) --out $(CHECK_OUT)/clock_tree_tile)

clock-tree-top:
	@$(call check_logged,clock_tree_top,$(CHECK_RUN) $(PYTHON) scripts/clock_tree.py --design srq_top \
	  --odb $(SRQ_TOP_SIGNED)/6_final.odb --spef $(SRQ_TOP_SIGNED)/6_final.spef \
	  --sdc func constraints/srq_top.func.sdc --sdc shift constraints/srq_top.shift.sdc --shift-mode shift \
	  --corner WC WC_NLDM_LIB_FILES --corner TC TC_NLDM_LIB_FILES --corner BC BC_NLDM_LIB_FILES \
	  --corner-lib WC $(SRQ_TILE_VIEWS)/srq_tile_WC.lib --corner-lib TC $(SRQ_TILE_VIEWS)/srq_tile_TC.lib \
	  --corner-lib BC $(SRQ_TILE_VIEWS)/srq_tile_BC.lib $(addprefix --lib ,$(SRAM_LIBS)) \
	  --config flow/srq_top/config.mk --jobs $(CHECK_JOBS) --out $(CHECK_OUT)/clock_tree_top)

# signoff runs
# Only a PASS verdict counts here: OPEN exits 0 but leaves items failing.
# Each run writes its figures to runs/signoff.csv, which is committed with
# the run's records.
signoff-tile:
	@mkdir -p $(CHECK_OUT)
	@$(CHECK_RUN) signoff run signoff/srq_tile.toml --record --out build/signoff/srq_tile > $(CHECK_OUT)/signoff_srq_tile.txt 2>&1; \
	  cat $(CHECK_OUT)/signoff_srq_tile.txt; tail -n 1 $(CHECK_OUT)/signoff_srq_tile.txt | grep -q "^SIGNOFF PASS"

signoff-top:
	@mkdir -p $(CHECK_OUT)
	@$(CHECK_RUN) signoff run signoff/srq_top.toml --record --out build/signoff/srq_top > $(CHECK_OUT)/signoff_srq_top.txt 2>&1; \
	  cat $(CHECK_OUT)/signoff_srq_top.txt; tail -n 1 $(CHECK_OUT)/signoff_srq_top.txt | grep -q "^SIGNOFF PASS"

# Both levels are built to GDS and views first, the tile before the top,
# which reads its views, and then gathered into their hand-off folders. The
# checks then run three at a time (about 10 GB each at most), and the target
# fails if any of them does. The tile's sign-off runs in the first batch and
# the top's in the second, since the top's check of its levels reads the
# tile's own report: started together in make signoff 6, the top's found none
# ("no run of its own has judged this GDS"), and passed when run again alone
# on the same results.
SIGNOFF_CHECKS_FIRST = signoff-tile fourstate scan-shift-tile
SIGNOFF_CHECKS = signoff-top flat-timing scan-shift-top clock-tree-tile clock-tree-top tile-vt-mix
SIGNOFF_JOBS ?= 3

signoff:
	$(MAKE) --no-print-directory tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-views
	$(MAKE) --no-print-directory srq_top-synth srq_top-floorplan srq_top-place srq_top-cts srq_top-grt srq_top-route \
	  srq_top-final srq_top-eco srq_top-views
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_CHECKS_FIRST); first=$$?; \
	  $(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_CHECKS) && [ $$first -eq 0 ]
