# ECO on the routed top
# The final database is repaired against its own extraction (eco.tcl):
# setup by threshold-voltage swaps to 10 ps past zero, then clock-pin
# buffers for the port registers' skew and the setup that the swaps left
# (eco_clocks.tcl), then slew and hold to 5 ps with buffers and delay cells,
# placed among the routed cells. Every
# signal net is then routed again along its global route (eco_route.tcl),
# and setup and hold swapped again on that route's extraction
# (eco_swap.tcl). Vt recovery then swaps cells with room to spare back to
# slower flavours (recover.tcl), keeping the database before it as
# 6_1_fill_unrecovered. The final stage runs on the result as the eco
# variant, whose files are the hand-off; the GDS's own via cells then get
# the top's name, as the tile's have the tile's (gds_unique_vias.py), and
# the standard cells that the merge read twice, from the kit and from the
# tile, are left once (gds_single_cells.py).
SRQ_TOP_ECO_RESULTS = $(SRQ_TOP_WORK)/results/asap7/srq_top/eco
SRQ_TOP_ECO_REPORTS = $(SRQ_TOP_WORK)/reports/asap7/srq_top/eco
# The ECO's buffers and delay cells repair hold to 15 ps, since its route
# took up to 8 ps from the repaired paths (top_route_4); the swaps after the
# route and Vt recovery keep 5 ps.
SRQ_TOP_ECO_MARGINS = SRQ_ECO_SETUP_MARGIN=10 SRQ_ECO_HOLD_MARGIN=5 SRQ_ECO_REPAIR_HOLD_MARGIN=15

# The Liberty views of the tile and the SRAMs are left as references for the
# flow's make to expand, because only config.mk names them.
SRQ_TOP_VT_MIX = $(SRQ_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/lib/vt_mix.tcl \
  VT_MIX_MACRO_LIBS='$$(SRQ_TILE_TYPICAL_LIB) $$(SRQ_SRAM_LIBS)'

.PHONY: srq_top-eco
srq_top-eco: $(SRQ_TOP_STAMP)/eco

$(SRQ_TOP_KEY)/eco: $(SRQ_TOP_STAMP)/final FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files flow/srq_top/eco.mk flow/srq_top/eco.tcl flow/srq_top/eco_clocks.tcl flow/srq_top/tree.tcl flow/srq_top/port_clocks.tcl flow/srq_top/eco_route.tcl flow/srq_top/eco_swap.tcl flow/srq_top/vt_swap.tcl flow/lib/report.tcl flow/srq_top/scan_enable.tcl flow/srq_top/set_rc.tcl \
	  flow/srq_top/recover.tcl flow/lib/vt_mix.tcl scripts/vt_mix.py scripts/gds_unique_vias.py scripts/gds_single_cells.py flow/srq_top/final.tcl --after $(SRQ_TOP_KEY)/final

$(SRQ_TOP_STAMP)/eco: $(SRQ_TOP_KEY)/eco
	mkdir -p $(SRQ_TOP_ECO_RESULTS)
	$(SRQ_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/srq_top/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_ODB=$(CURDIR)/$(SRQ_TOP_RESULTS)/6_final.odb ECO_SPEF=$(CURDIR)/$(SRQ_TOP_RESULTS)/6_final.spef \
	  $(SRQ_TOP_ECO_MARGINS)
	$(SRQ_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/srq_top/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	  $(SRQ_TOP_ECO_MARGINS)
	$(SRQ_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/srq_top/eco_swap.tcl RUN_LOG_NAME_STEM=6_eco_swap \
	  $(SRQ_TOP_ECO_MARGINS)
	$(SRQ_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/srq_top/recover.tcl RUN_LOG_NAME_STEM=6_recover \
	  $(SRQ_TOP_ECO_MARGINS)
	$(SRQ_TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(KLAYOUT_PYTHON) scripts/gds_unique_vias.py --top srq_top --prefix srq_top \
	  $(SRQ_TOP_ECO_RESULTS)/6_final.gds $(SRQ_TOP_ECO_RESULTS)/6_1_merged.gds
	$(KLAYOUT_PYTHON) scripts/gds_single_cells.py --top srq_top \
	  $(foreach vt,R L SL,--library $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(SRQ_TOP_ECO_RESULTS)/6_final.gds $(SRQ_TOP_ECO_RESULTS)/6_1_merged.gds
	$(SRQ_TOP_VT_MIX) RUN_LOG_NAME_STEM=vt_mix_unrecovered VT_MIX_ODB=$(CURDIR)/$(SRQ_TOP_ECO_RESULTS)/6_1_fill_unrecovered.odb \
	  VT_MIX_REPORT=$(CURDIR)/$(SRQ_TOP_ECO_REPORTS)/vt_mix_unrecovered.txt
	$(SRQ_TOP_VT_MIX) RUN_LOG_NAME_STEM=vt_mix_final VT_MIX_ODB=$(CURDIR)/$(SRQ_TOP_ECO_RESULTS)/6_final.odb \
	  VT_MIX_REPORT=$(CURDIR)/$(SRQ_TOP_ECO_REPORTS)/vt_mix_final.txt
	python3 scripts/vt_mix.py --before $(SRQ_TOP_ECO_REPORTS)/vt_mix_unrecovered.txt \
	  --after $(SRQ_TOP_ECO_REPORTS)/vt_mix_final.txt
	@mkdir -p $(@D) && touch $@
