SRQ_TOP_WORK = build/srq_top
SRQ_TOP_KEY = $(SRQ_TOP_WORK)/key
SRQ_TOP_STAMP = $(SRQ_TOP_WORK)/stamp
SRQ_TOP_RESULTS = $(SRQ_TOP_WORK)/results/asap7/srq_top/base
SRQ_TOP_REPORTS = $(SRQ_TOP_WORK)/reports/asap7/srq_top/base
SRQ_TOP_CONFIG = flow/srq_top/config.mk
SRQ_TOP_CPUS ?= 4-11
SRQ_TOP_THREADS ?= 8
SRQ_TILE_VIEWS ?= build/srq_tile/results/asap7/srq_tile/base

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN, which the floorplan
# swaps for SDFH. The platform sets DONT_USE_CELLS itself, so it goes on the
# command line.
SRQ_TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SRQ_TOP_ORFS = taskset -c $(SRQ_TOP_CPUS) $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SRQ_TOP_CONFIG) PROJECT_ROOT=$(CURDIR) WORK_HOME=$(SRQ_TOP_WORK) \
  SRQ_TILE_VIEWS=$(CURDIR)/$(SRQ_TILE_VIEWS) NUM_CORES=$(SRQ_TOP_THREADS) DONT_USE_CELLS='$(SRQ_TOP_DONT_USE)'
SRQ_TOP_KEYGEN = python3 flow/lib/stage_key.py

# The top is synthesized without the tile's own units (see config.mk), so
# only the tile's views, not its RTL, key the top's synthesis.
srq_top_sources = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
SRQ_TILE_RTL := $(call srq_top_sources,designs/srq_tile.json)
SRQ_TOP_RTL ?= $(filter-out $(filter-out rtl/srq_pkg.sv rtl/srq_clock_gate.sv,$(SRQ_TILE_RTL)),$(call srq_top_sources,designs/srq_top.json))
SRQ_TOP_TILE_VIEWS = $(wildcard $(SRQ_TILE_VIEWS)/srq_tile.lef $(SRQ_TILE_VIEWS)/srq_tile_*.lib \
  $(SRQ_TOP_WORK)/abstract/srq_tile.lef $(SRQ_TOP_WORK)/abstract/srq_tile_*.lib)

.PHONY: srq_top-abstract srq_top-synth srq_top-floorplan srq_top-place srq_top-check srq_top-early srq_top-report \
  srq_top-image srq_top-ci srq_top-clean srq_top-cts srq_top-grt srq_top-route srq_top-final srq_top-views \
  srq_top-report-cts srq_top-report-grt srq_top-report-final srq_top-image-grt srq_top-image-route
srq_top-abstract: $(SRQ_TOP_STAMP)/abstract
srq_top-synth: $(SRQ_TOP_STAMP)/synth
srq_top-floorplan: $(SRQ_TOP_STAMP)/floorplan
srq_top-place: $(SRQ_TOP_STAMP)/place
srq_top-cts: $(SRQ_TOP_STAMP)/cts
srq_top-grt: $(SRQ_TOP_STAMP)/grt
srq_top-route: $(SRQ_TOP_STAMP)/route
srq_top-final: $(SRQ_TOP_STAMP)/final

# stage keys
# Each key holds a hash of its stage's inputs and the key before it, and is
# rewritten only when that changes, so a stage reruns on content, not dates.
$(SRQ_TOP_KEY)/abstract: FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files flow/srq_top/tile_abstract.py designs/srq_tile.json $(SRQ_TILE_RTL)

$(SRQ_TOP_KEY)/synth: $(SRQ_TOP_STAMP)/abstract FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files $(SRQ_TOP_RTL) designs/srq_top.json constraints/srq_top.func.sdc \
	  constraints/srq_top.common.sdc $(SRQ_TOP_TILE_VIEWS) flow/srq_top/synth.tcl flow/srq_top/unbuffer.v \
	  --config $(SRQ_TOP_CONFIG) --sections "libraries and corners" constraints synthesis \
	  --text "$(SRQ_TOP_DONT_USE)"

$(SRQ_TOP_KEY)/floorplan: $(SRQ_TOP_STAMP)/synth FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files flow/srq_top/floorplan.tcl flow/srq_top/pdn.tcl flow/srq_top/scan.tcl flow/lib/scan.tcl \
	  flow/srq_top/scan_enable.tcl \
	  --config $(SRQ_TOP_CONFIG) --sections floorplan --after $(SRQ_TOP_KEY)/synth

$(SRQ_TOP_KEY)/place: $(SRQ_TOP_STAMP)/floorplan FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files flow/srq_top/chains.tcl flow/srq_top/place.tcl flow/srq_top/enable_tree.tcl \
	  flow/srq_top/scan.tcl flow/lib/scan.tcl \
	  --config $(SRQ_TOP_CONFIG) --sections placement --after $(SRQ_TOP_KEY)/floorplan

$(SRQ_TOP_KEY)/cts: $(SRQ_TOP_STAMP)/place FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files flow/srq_top/macro_clocks.tcl flow/srq_top/clock.tcl flow/srq_top/tree.tcl flow/srq_top/skew.tcl flow/srq_top/gate_balance.tcl \
	  flow/srq_top/scan_enable.tcl flow/srq_top/port_clocks.tcl flow/srq_top/set_rc.tcl \
	  --config $(SRQ_TOP_CONFIG) --sections "clock tree" --after $(SRQ_TOP_KEY)/place

$(SRQ_TOP_KEY)/grt: $(SRQ_TOP_STAMP)/cts FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files flow/srq_top/route.tcl \
	  --config $(SRQ_TOP_CONFIG) --sections "global route" --after $(SRQ_TOP_KEY)/cts

$(SRQ_TOP_KEY)/route: $(SRQ_TOP_STAMP)/grt FORCE
	@$(SRQ_TOP_KEYGEN) $@ --config $(SRQ_TOP_CONFIG) --sections "detailed route" --after $(SRQ_TOP_KEY)/grt

# The tile's GDS is merged into the top's, so a new one reruns this stage.
$(SRQ_TOP_KEY)/final: $(SRQ_TOP_STAMP)/route FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files flow/srq_top/final.tcl $(wildcard $(SRQ_TILE_VIEWS)/6_final.gds) \
	  --config $(SRQ_TOP_CONFIG) --sections final --after $(SRQ_TOP_KEY)/route

# stages
$(SRQ_TOP_STAMP)/abstract: $(SRQ_TOP_KEY)/abstract
	python3 flow/srq_top/tile_abstract.py --out $(SRQ_TOP_WORK)/abstract
	@mkdir -p $(@D) && touch $@

$(SRQ_TOP_STAMP)/synth: $(SRQ_TOP_KEY)/synth
	$(SRQ_TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@mkdir -p $(@D) && touch $@

$(SRQ_TOP_STAMP)/floorplan: $(SRQ_TOP_KEY)/floorplan
	$(SRQ_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/srq_top/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan
	@mkdir -p $(@D) && touch $@

$(SRQ_TOP_STAMP)/place: $(SRQ_TOP_KEY)/place
	$(SRQ_TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@mkdir -p $(@D) && touch $@

# legalization, the tree and the repair after it
$(SRQ_TOP_STAMP)/cts: $(SRQ_TOP_KEY)/cts
	$(SRQ_TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	@mkdir -p $(@D) && touch $@

$(SRQ_TOP_STAMP)/grt: $(SRQ_TOP_KEY)/grt
	$(SRQ_TOP_ORFS) do-5_1_grt
	@mkdir -p $(@D) && touch $@

$(SRQ_TOP_STAMP)/route: $(SRQ_TOP_KEY)/route
	$(SRQ_TOP_ORFS) do-5_2_route
	@mkdir -p $(@D) && touch $@

# fill cells, the final report with its netlist and SPEF, and the GDS
$(SRQ_TOP_STAMP)/final: $(SRQ_TOP_KEY)/final
	$(SRQ_TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	  do-6_report do-gds
	@mkdir -p $(@D) && touch $@

# Hand-off views beside the final database of the ECO stage (eco.mk):
# srq_top.lef, with M7 obstructed but for the bands, and srq_top_WC.lib,
# srq_top_TC.lib and srq_top_BC.lib, one session a corner, written as the
# tile's are (flow/lib/write_views.tcl) with the arcs of both clocks. The
# netlist and SPEF are 6_final.v and 6_final.spef.
SRQ_TOP_HANDOFF = $(SRQ_TOP_WORK)/results/asap7/srq_top/eco
srq_top-views: $(SRQ_TOP_STAMP)/eco
	for corner in WC TC BC; do \
	  $(SRQ_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/srq_top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(CURDIR)/$(SRQ_TOP_HANDOFF)/6_final.odb \
	    VIEW_SPEF=$(CURDIR)/$(SRQ_TOP_HANDOFF)/6_final.spef \
	    VIEW_SDC=$(CURDIR)/constraints/srq_top.func.sdc VIEW_DIR=$(CURDIR)/$(SRQ_TOP_HANDOFF) || exit 1; \
	done
	test -s $(SRQ_TOP_HANDOFF)/6_final.v && test -s $(SRQ_TOP_HANDOFF)/6_final.spef

# checks
# check_flow.tcl holds each mode's SDC to the placed top, and the floorplan
# check holds it to the floorplan targets.
SRQ_TOP_PLACED = $(SRQ_TOP_RESULTS)/3_3_place_gp.odb
SRQ_TOP_FINAL = $(SRQ_TOP_RESULTS)/6_final.odb

srq_top-check: $(SRQ_TOP_STAMP)/place
	for mode in func shift; do \
	  $(SRQ_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/srq_top/check_flow.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    CHECK_ODB=$(CURDIR)/$(SRQ_TOP_PLACED) CHECK_SDC=$(CURDIR)/constraints/srq_top.$$mode.sdc \
	    $$([ $$mode = shift ] && echo CHECK_SHIFT_ENABLE=scan_en) || exit 1; \
	done
	python3 scripts/check_top_floorplan.py --odb $(SRQ_TOP_PLACED) --config $(SRQ_TOP_CONFIG)

srq_top-early: $(SRQ_TOP_STAMP)/place
	signoff run signoff/srq_top.toml --early $(SRQ_TOP_PLACED) --out build/signoff_early/srq_top \
	  $(if $(wildcard $(SRQ_TILE_VIEWS)/srq_tile.lef),,-D tile_views=$(SRQ_TOP_WORK)/abstract \
	  -D tile_slow=srq_tile_slow.lib -D tile_typical=srq_tile_typ.lib -D tile_fast=srq_tile_fast.lib)

srq_top-ci: srq_top-check srq_top-early

# timing, Vt mix and size of the placed top, in functional mode
srq_top-report: $(SRQ_TOP_STAMP)/place
	$(SRQ_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/srq_top/report.tcl RUN_LOG_NAME_STEM=report_placed \
	  REPORT_ODB=$(CURDIR)/$(SRQ_TOP_PLACED) REPORT_SDC=$(CURDIR)/constraints/srq_top.func.sdc

# timing at both corners with the tree, in func and shift, and the clock
# slew at the typical corner
SRQ_TOP_REPORT = $(SRQ_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/srq_top/report.tcl REPORT_CLOCKS=1
srq_top-report-cts: $(SRQ_TOP_STAMP)/cts
	$(SRQ_TOP_REPORT) RUN_LOG_NAME_STEM=report_cts REPORT_ODB=$(CURDIR)/$(SRQ_TOP_RESULTS)/4_cts.odb \
	  REPORT_SDC=$(CURDIR)/constraints/srq_top.func.sdc REPORT_PARASITICS=placement
	$(SRQ_TOP_REPORT) RUN_LOG_NAME_STEM=report_cts_shift REPORT_ODB=$(CURDIR)/$(SRQ_TOP_RESULTS)/4_cts.odb \
	  REPORT_SDC=$(CURDIR)/constraints/srq_top.shift.sdc REPORT_PARASITICS=placement REPORT_SHIFT=1
	$(SRQ_TOP_REPORT) RUN_LOG_NAME_STEM=report_cts_slew REPORT_ODB=$(CURDIR)/$(SRQ_TOP_RESULTS)/4_cts.odb \
	  REPORT_SDC=$(CURDIR)/constraints/srq_top.func.sdc REPORT_PARASITICS=placement CORNERS=TC

srq_top-report-grt: $(SRQ_TOP_STAMP)/grt
	$(SRQ_TOP_REPORT) RUN_LOG_NAME_STEM=report_grt REPORT_ODB=$(CURDIR)/$(SRQ_TOP_RESULTS)/5_1_grt.odb \
	  REPORT_SDC=$(CURDIR)/constraints/srq_top.func.sdc REPORT_PARASITICS=global_routing

# the routed top before the ECO (SRQ_REPORT_VARIANT=base) or after it
SRQ_REPORT_VARIANT ?= eco
SRQ_REPORT_DIR = $(SRQ_TOP_WORK)/results/asap7/srq_top/$(SRQ_REPORT_VARIANT)
srq_top-report-final: $(SRQ_TOP_STAMP)/$(if $(filter base,$(SRQ_REPORT_VARIANT)),final,eco)
	$(SRQ_TOP_REPORT) RUN_LOG_NAME_STEM=report_final_$(SRQ_REPORT_VARIANT) REPORT_ODB=$(CURDIR)/$(SRQ_REPORT_DIR)/6_final.odb \
	  REPORT_SDC=$(CURDIR)/constraints/srq_top.func.sdc REPORT_PARASITICS=$(CURDIR)/$(SRQ_REPORT_DIR)/6_final.spef
	$(SRQ_TOP_REPORT) RUN_LOG_NAME_STEM=report_final_shift_$(SRQ_REPORT_VARIANT) REPORT_ODB=$(CURDIR)/$(SRQ_REPORT_DIR)/6_final.odb \
	  REPORT_SDC=$(CURDIR)/constraints/srq_top.shift.sdc REPORT_PARASITICS=$(CURDIR)/$(SRQ_REPORT_DIR)/6_final.spef \
	  REPORT_SHIFT=1
	$(SRQ_TOP_REPORT) RUN_LOG_NAME_STEM=report_final_slew_$(SRQ_REPORT_VARIANT) REPORT_ODB=$(CURDIR)/$(SRQ_REPORT_DIR)/6_final.odb \
	  REPORT_SDC=$(CURDIR)/constraints/srq_top.func.sdc REPORT_PARASITICS=$(CURDIR)/$(SRQ_REPORT_DIR)/6_final.spef CORNERS=TC

# The GUI writes no image unless it also writes a log.
SRQ_TOP_IMAGE = QT_QPA_PLATFORM=offscreen $(SRQ_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/srq_top/image.tcl \
  OPENROAD_CMD="openroad -gui -exit -no_init -log $(SRQ_TOP_WORK)/image_gui.log"
srq_top-image: $(SRQ_TOP_STAMP)/place
	$(SRQ_TOP_IMAGE) RUN_LOG_NAME_STEM=image IMAGE_ODB=$(CURDIR)/$(SRQ_TOP_PLACED) IMAGE_RESOLUTION=0.8 \
	  IMAGE_FILE=$(CURDIR)/$(SRQ_TOP_WORK)/srq_top_place.png

srq_top-image-grt: $(SRQ_TOP_STAMP)/grt
	$(SRQ_TOP_IMAGE) RUN_LOG_NAME_STEM=image_grt IMAGE_ODB=$(CURDIR)/$(SRQ_TOP_RESULTS)/5_1_grt.odb IMAGE_RESOLUTION=0.8 \
	  IMAGE_HEAT_MAP=congestion IMAGE_FILE=$(CURDIR)/$(SRQ_TOP_WORK)/srq_top_grt.png

srq_top-image-route: $(SRQ_TOP_STAMP)/eco
	$(SRQ_TOP_IMAGE) RUN_LOG_NAME_STEM=image_route IMAGE_ODB=$(CURDIR)/$(SRQ_TOP_HANDOFF)/6_final.odb IMAGE_RESOLUTION=0.8 \
	  IMAGE_HEAT_MAP=none IMAGE_FILE=$(CURDIR)/$(SRQ_TOP_WORK)/srq_top_route.png

srq_top-clean:
	rm -rf $(SRQ_TOP_WORK)/key $(SRQ_TOP_WORK)/stamp $(SRQ_TOP_WORK)/results $(SRQ_TOP_WORK)/logs \
	  $(SRQ_TOP_WORK)/objects $(SRQ_TOP_WORK)/reports

.PHONY: FORCE
FORCE:
include flow/srq_top/eco.mk
