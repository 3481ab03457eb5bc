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
	mkdir -p $(TILE_ECO_RESULTS) $(TILE_ECO_LOGS)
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
