# release 1.1 ECO
# Each level's 1.1 netlist is carried into its released final database by a
# patch (make_patch.py) of the cones of the registers and clock gates that
# the 1.1 RTL changes, listed below. The patch's paths are repaired for slew
# and hold, spare gates are added, only the changed nets are routed, and the
# result is swapped for timing, filled and reported as the release_1.1
# variant of the level.
RELEASE_VARIANT = release_1.1
ECO_SCRIPTS = flow/eco/make_patch.py flow/eco/eco_procs.tcl flow/eco/patch.tcl flow/eco/spares.tcl \
  flow/eco/route.sh flow/eco/route.tcl flow/eco/finish.tcl flow/eco/swap.tcl flow/lib/report.tcl
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_DFF*.lef
ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_TT_nldm_2*.lib*
# Hold of the patched paths is repaired to 15 ps before the route, and the
# swaps after it keep 5 ps. Setup swaps start only where setup is negative.
ECO_MARGINS = ECO_REPAIR_HOLD_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_SETUP_MARGIN=0
ECO_ROUTE_TRIES = 3

# srq_tile
# The R13 registers of the LLR slices and their two clock gates.
TILE_ECO_CHANGED = "quantizer.llr_excited*:D" "quantizer.llr_leakage*:D" "llr_qubit*:D" \
  "quantizer.g_gate[12].gate.icg:ENA" "g_carry[13].gate.icg:ENA"
TILE_ECO_SPARES ?= 
TILE_ECO_RESULTS = $(TILE_BUILD)/results/asap7/srq_tile/$(RELEASE_VARIANT)
TILE_ECO_LOGS = $(TILE_BUILD)/logs/asap7/srq_tile/$(RELEASE_VARIANT)
TILE_ECO_REPORTS = $(TILE_BUILD)/reports/asap7/srq_tile/$(RELEASE_VARIANT)
TILE_ECO_CPUS ?= $(FLOW_CPUS)
TILE_ECO_THREADS ?= $(NUM_CORES)
TILE_ECO_ORFS = taskset -c $(TILE_ECO_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(TILE_ECO_THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)' FLOW_VARIANT=$(RELEASE_VARIANT)

.PHONY: tile-eco tile-eco-views
tile-eco: $(TILE_BUILD)/eco.done

$(TILE_BUILD)/eco.key: FORCE $(RELEASE_TILE_WORK)/synth.done | $(TILE_BUILD)/final.key
	@$(STAGE_KEY) $@ --files $(ECO_SCRIPTS) $(RELEASE_TILE_SYNTH) --text "$(TILE_ECO_CHANGED) $(TILE_ECO_SPARES) $(ECO_MARGINS)" \
	  --after $(TILE_BUILD)/final.key $(RELEASE_TILE_WORK)/synth.key

$(TILE_BUILD)/eco.done: $(TILE_BUILD)/eco.key $(TILE_BUILD)/final.done $(RELEASE_TILE_WORK)/synth.done
	mkdir -p $(TILE_ECO_RESULTS) $(TILE_ECO_LOGS) $(TILE_ECO_REPORTS)
	$(PYTHON) flow/eco/make_patch.py --old $(TILE_RESULTS)/1_2_yosys.v --new $(RELEASE_TILE_SYNTH) --module srq_tile \
	  --lef $(ECO_LEFS) --liberty "$(ECO_LIBERTY)" --changed $(TILE_ECO_CHANGED) \
	  --tcl $(TILE_ECO_RESULTS)/eco_patch.tcl --report $(TILE_ECO_RESULTS)/eco_patch.txt
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/patch.tcl RUN_LOG_NAME_STEM=6_eco_patch \
	  ECO_ODB=$(TILE_RESULTS)/6_final.odb ECO_SPEF=$(TILE_RESULTS)/6_final.spef \
	  ECO_PATCH=$(TILE_ECO_RESULTS)/eco_patch.tcl ECO_SPARES="$(TILE_ECO_SPARES)" $(ECO_MARGINS)
	flow/eco/route.sh $(TILE_ECO_LOGS) $(ECO_ROUTE_TRIES) $(PROJECT_ROOT)/flow/eco/route.tcl $(TILE_ECO_ORFS) run
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/finish.tcl RUN_LOG_NAME_STEM=6_eco_finish $(ECO_MARGINS)
	$(TILE_ECO_ORFS) do-6_report do-gds
	$(KLAYOUT_PYTHON) scripts/gds_unique_vias.py --top srq_tile --prefix srq_tile \
	  $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_RESULTS)/6_1_merged.gds
	touch $@

# hand-off views of the 1.1 tile, one session a corner, beside its database
tile-eco-views: $(TILE_BUILD)/eco-views.done

$(TILE_BUILD)/eco-views.done: $(TILE_BUILD)/eco.done flow/lib/write_views.tcl constraints/srq_tile.func.sdc
	for corner in WC TC BC; do \
	  $(TILE_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(TILE_ECO_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_ECO_RESULTS)/6_final.spef \
	    VIEW_SDC=$(PROJECT_ROOT)/constraints/srq_tile.func.sdc VIEW_DIR=$(TILE_ECO_RESULTS) || exit 1; \
	done
	touch $@

# hold at SS, TT and FF, endpoints under 5 ps and LLR port slack, before and
# after the ECO, one session a corner
.PHONY: tile-eco-timing
tile-eco-timing: $(TILE_BUILD)/eco.done
	@mkdir -p build/scripts
	@for corner in WC TC BC; do \
	  for stage in base $(RELEASE_VARIANT); do \
	    $(TILE_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/timing_report.tcl RUN_LOG_NAME_STEM=timing_$${stage}_$$corner \
	      REPORT_CORNER=$$corner REPORT_ODB=$(TILE_BUILD)/results/asap7/srq_tile/$$stage/6_final.odb \
	      REPORT_SPEF=$(TILE_BUILD)/results/asap7/srq_tile/$$stage/6_final.spef \
	      REPORT_SDC=$(PROJECT_ROOT)/constraints/srq_tile.func.sdc > build/scripts/eco_timing_tile_$${stage}_$$corner.txt 2>&1 || exit 1; \
	    grep "^timing\|^llr ports" build/scripts/eco_timing_tile_$${stage}_$$corner.txt | sed "s/^/$$stage: /"; \
	  done; \
	done

# srq_top
# The fabric side's response registers, whose next state the REVISION read
# changes. The top reads the 1.1 tile's views and GDS, whose LEF must be the
# released one, so that the top keeps its own routing.
# Only the low half of the read data carries the number. The random vectors
# of the patch's check hold a REVISION read in half of the lanes, since its
# decode is too narrow for random inputs to meet.
TOP_ECO_CHANGED ?= "ahb_slave.state*:D" "ahb_slave.ahb_hreadyout:D" "ahb_slave.ahb_hresp:D" \
  $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,"ahb_slave.ahb_hrdata[$(bit)]:D")
TOP_ECO_DIRECTED = ahb_haddr=0x0020 ahb_hsize=2 ahb_htrans=2 ahb_hsel=1 ahb_hready=1 ahb_hwrite=0 fabric_rst_n=1
TOP_ECO_SPARES ?=
TOP_ECO_RESULTS = $(SRQ_TOP_WORK)/results/asap7/srq_top/$(RELEASE_VARIANT)
TOP_ECO_REPORTS = $(SRQ_TOP_WORK)/reports/asap7/srq_top/$(RELEASE_VARIANT)
TOP_ECO_LOGS = $(SRQ_TOP_WORK)/logs/asap7/srq_top/$(RELEASE_VARIANT)
TOP_ECO_START = $(SRQ_TOP_WORK)/results/asap7/srq_top/eco
TOP_ECO_ORFS = $(SRQ_TOP_ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) SRQ_TILE_VIEWS=$(TILE_ECO_RESULTS)
TOP_ECO_LEFS = $(ECO_LEFS) $(TILE_ECO_RESULTS)/srq_tile.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: srq_top-release-eco srq_top-release-views
srq_top-release-eco: $(SRQ_TOP_STAMP)/release-eco

$(SRQ_TOP_KEY)/release-eco: FORCE $(RELEASE_TOP_WORK)/synth.done $(TILE_BUILD)/eco-views.done | $(SRQ_TOP_KEY)/eco
	@$(SRQ_TOP_KEYGEN) $@ --files $(ECO_SCRIPTS) $(RELEASE_TOP_SYNTH) flow/srq_top/final.tcl flow/srq_top/set_rc.tcl \
	  flow/srq_top/scan_enable.tcl scripts/gds_unique_vias.py scripts/gds_single_cells.py $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_RESULTS)/srq_tile_WC.lib \
	  $(TILE_ECO_RESULTS)/srq_tile_TC.lib $(TILE_ECO_RESULTS)/srq_tile_BC.lib \
	  --text "$(TOP_ECO_CHANGED) $(TOP_ECO_DIRECTED) $(TOP_ECO_SPARES) $(ECO_MARGINS)" --after $(SRQ_TOP_KEY)/eco

$(SRQ_TOP_STAMP)/release-eco: $(SRQ_TOP_KEY)/release-eco $(SRQ_TOP_STAMP)/eco
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) $(TOP_ECO_REPORTS)
	diff $(TILE_RESULTS)/srq_tile.lef $(TILE_ECO_RESULTS)/srq_tile.lef
	$(PYTHON) flow/eco/make_patch.py --old $(SRQ_TOP_RESULTS)/1_2_yosys.v --new $(RELEASE_TOP_SYNTH) --module srq_top \
	  --lef $(TOP_ECO_LEFS) --liberty "$(ECO_LIBERTY)" --changed $(TOP_ECO_CHANGED) --directed $(TOP_ECO_DIRECTED) \
	  --tcl $(TOP_ECO_RESULTS)/eco_patch.tcl --report $(TOP_ECO_RESULTS)/eco_patch.txt
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/patch.tcl RUN_LOG_NAME_STEM=6_eco_patch \
	  ECO_ODB=$(CURDIR)/$(TOP_ECO_START)/6_final.odb ECO_SPEF=$(CURDIR)/$(TOP_ECO_START)/6_final.spef \
	  ECO_SET_RC=$(CURDIR)/flow/srq_top/set_rc.tcl ECO_SDC_EXTRA=$(CURDIR)/flow/srq_top/scan_enable.tcl \
	  ECO_PATCH=$(CURDIR)/$(TOP_ECO_RESULTS)/eco_patch.tcl ECO_SPARES="$(TOP_ECO_SPARES)" $(ECO_MARGINS)
	flow/eco/route.sh $(TOP_ECO_LOGS) $(ECO_ROUTE_TRIES) $(CURDIR)/flow/eco/route.tcl $(TOP_ECO_ORFS) run
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/finish.tcl RUN_LOG_NAME_STEM=6_eco_finish \
	  ECO_SET_RC=$(CURDIR)/flow/srq_top/set_rc.tcl $(ECO_MARGINS)
	$(TOP_ECO_ORFS) do-6_report do-gds
	$(KLAYOUT_PYTHON) scripts/gds_unique_vias.py --top srq_top --prefix srq_top \
	  $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_1_merged.gds
	$(KLAYOUT_PYTHON) scripts/gds_single_cells.py --top srq_top \
	  $(foreach vt,R L SL,--library $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_1_merged.gds
	@mkdir -p $(@D) && touch $@

srq_top-release-views: $(SRQ_TOP_STAMP)/release-eco
	for corner in WC TC BC; do \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/srq_top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.odb \
	    VIEW_SPEF=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.spef \
	    VIEW_SDC=$(CURDIR)/constraints/srq_top.func.sdc VIEW_DIR=$(CURDIR)/$(TOP_ECO_RESULTS) || exit 1; \
	done
	test -s $(TOP_ECO_RESULTS)/6_final.v && test -s $(TOP_ECO_RESULTS)/6_final.spef

# hold at SS, TT and FF and endpoints under 5 ps of the top, on its own
# views: 1.0's final database with the 1.0 tile views, then 1.1's with the
# 1.1 views, one session a corner
.PHONY: srq_top-release-timing
srq_top-release-timing: $(SRQ_TOP_STAMP)/release-eco
	@mkdir -p build/scripts
	@for corner in WC TC BC; do \
	  $(SRQ_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco/timing_report.tcl RUN_LOG_NAME_STEM=timing_1.0_$$corner \
	    REPORT_CORNER=$$corner REPORT_ODB=$(CURDIR)/$(TOP_ECO_START)/6_final.odb REPORT_SPEF=$(CURDIR)/$(TOP_ECO_START)/6_final.spef \
	    REPORT_SDC=$(CURDIR)/constraints/srq_top.func.sdc > build/scripts/eco_timing_top_1.0_$$corner.txt 2>&1 || exit 1; \
	  grep "^timing\|^llr ports" build/scripts/eco_timing_top_1.0_$$corner.txt | sed "s/^/1.0: /"; \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/timing_report.tcl RUN_LOG_NAME_STEM=timing_1.1_$$corner \
	    REPORT_CORNER=$$corner REPORT_ODB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.odb REPORT_SPEF=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.spef \
	    REPORT_SDC=$(CURDIR)/constraints/srq_top.func.sdc > build/scripts/eco_timing_top_1.1_$$corner.txt 2>&1 || exit 1; \
	  grep "^timing\|^llr ports" build/scripts/eco_timing_top_1.1_$$corner.txt | sed "s/^/1.1: /"; \
	done

# spare gates of each level's final database: count and the farthest logic
# cell from a spare of each type; at the top over the spine, the region that
# the ECO's patch session printed with its spares
.PHONY: release-spares
release-spares:
	@mkdir -p $(RELEASE_DIR)
	taskset -c $(TILE_ECO_CPUS) openroad -exit -no_init -python scripts/spare_cells.py \
	  --odb $(TILE_ECO_RESULTS)/6_final.odb > $(RELEASE_DIR)/spares_srq_tile.txt || { cat $(RELEASE_DIR)/spares_srq_tile.txt; exit 1; }
	cat $(RELEASE_DIR)/spares_srq_tile.txt
	region=$$(sed -n 's/^spare cells:.*of the region (\([-0-9. ]*\) um).*/\1/p' $(TOP_ECO_LOGS)/6_eco_patch.log | tail -n 1); \
	test -n "$$region" || { echo "no spare region in $(TOP_ECO_LOGS)/6_eco_patch.log"; exit 1; }; \
	taskset -c $(TILE_ECO_CPUS) openroad -exit -no_init -python scripts/spare_cells.py \
	  --odb $(TOP_ECO_RESULTS)/6_final.odb --region $$region > $(RELEASE_DIR)/spares_srq_top.txt || { cat $(RELEASE_DIR)/spares_srq_top.txt; exit 1; }
	cat $(RELEASE_DIR)/spares_srq_top.txt

# Vt mix and TT leakage of each level, released (1.0) against 1.1
RELEASE_VT = $(RELEASE_DIR)/vt
.PHONY: release-vt-mix
release-vt-mix:
	@mkdir -p $(RELEASE_VT)
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/vt_mix.tcl RUN_LOG_NAME_STEM=vt_mix_released \
	  VT_MIX_ODB=$(TILE_RESULTS)/6_final.odb VT_MIX_REPORT=$(CURDIR)/$(RELEASE_VT)/srq_tile_1.0.txt
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/vt_mix.tcl RUN_LOG_NAME_STEM=vt_mix_final \
	  VT_MIX_ODB=$(TILE_ECO_RESULTS)/6_final.odb VT_MIX_REPORT=$(CURDIR)/$(RELEASE_VT)/srq_tile_1.1.txt
	$(PYTHON) scripts/vt_mix.py --before $(RELEASE_VT)/srq_tile_1.0.txt --after $(RELEASE_VT)/srq_tile_1.1.txt
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/vt_mix.tcl RUN_LOG_NAME_STEM=vt_mix_released \
	  VT_MIX_MACRO_LIBS='$$(SRQ_TILE_TYPICAL_LIB) $$(SRQ_SRAM_LIBS)' \
	  VT_MIX_ODB=$(CURDIR)/$(TOP_ECO_START)/6_final.odb VT_MIX_REPORT=$(CURDIR)/$(RELEASE_VT)/srq_top_1.0.txt
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/vt_mix.tcl RUN_LOG_NAME_STEM=vt_mix_final \
	  VT_MIX_MACRO_LIBS='$$(SRQ_TILE_TYPICAL_LIB) $$(SRQ_SRAM_LIBS)' \
	  VT_MIX_ODB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.odb VT_MIX_REPORT=$(CURDIR)/$(RELEASE_VT)/srq_top_1.1.txt
	$(PYTHON) scripts/vt_mix.py --before $(RELEASE_VT)/srq_top_1.0.txt --after $(RELEASE_VT)/srq_top_1.1.txt
