SRQ_TOP_WORK = build/srq_top
SRQ_TOP_KEY = $(SRQ_TOP_WORK)/key
SRQ_TOP_STAMP = $(SRQ_TOP_WORK)/stamp
SRQ_TOP_RESULTS = $(SRQ_TOP_WORK)/results/asap7/srq_top/base
SRQ_TOP_REPORTS = $(SRQ_TOP_WORK)/reports/asap7/srq_top/base
SRQ_TOP_CONFIG = flow/srq_top/config.mk
SRQ_TOP_CPUS ?= 8-11
SRQ_TILE_VIEWS ?= build/srq_tile/results/asap7/srq_tile/base

# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN, which the floorplan
# swaps for SDFH. The platform sets DONT_USE_CELLS itself, so it goes on the
# command line.
SRQ_TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
SRQ_TOP_ORFS = taskset -c $(SRQ_TOP_CPUS) $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SRQ_TOP_CONFIG) PROJECT_ROOT=$(CURDIR) WORK_HOME=$(SRQ_TOP_WORK) \
  SRQ_TILE_VIEWS=$(CURDIR)/$(SRQ_TILE_VIEWS) NUM_CORES=4 DONT_USE_CELLS='$(SRQ_TOP_DONT_USE)'
SRQ_TOP_KEYGEN = python3 flow/lib/stage_key.py

# The top is synthesized without the tile's own units (see config.mk), so
# only the tile's views, not its RTL, key the top's synthesis.
srq_top_sources = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
SRQ_TILE_RTL := $(call srq_top_sources,designs/srq_tile.json)
SRQ_TOP_RTL ?= $(filter-out $(filter-out rtl/srq_pkg.sv rtl/srq_clock_gate.sv,$(SRQ_TILE_RTL)),$(call srq_top_sources,designs/srq_top.json))
SRQ_TOP_TILE_VIEWS = $(wildcard $(SRQ_TILE_VIEWS)/srq_tile.lef $(SRQ_TILE_VIEWS)/srq_tile_*.lib \
  $(SRQ_TOP_WORK)/abstract/srq_tile.lef $(SRQ_TOP_WORK)/abstract/srq_tile_*.lib)

.PHONY: srq_top-abstract srq_top-synth srq_top-floorplan srq_top-place srq_top-check srq_top-early srq_top-report \
  srq_top-image srq_top-ci srq_top-clean
srq_top-abstract: $(SRQ_TOP_STAMP)/abstract
srq_top-synth: $(SRQ_TOP_STAMP)/synth
srq_top-floorplan: $(SRQ_TOP_STAMP)/floorplan
srq_top-place: $(SRQ_TOP_STAMP)/place

# stage keys
# Each key holds a hash of its stage's inputs and the key before it, and is
# rewritten only when that changes, so a stage reruns on content, not dates.
$(SRQ_TOP_KEY)/abstract: FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files flow/srq_top/tile_abstract.py designs/srq_tile.json $(SRQ_TILE_RTL)

$(SRQ_TOP_KEY)/synth: $(SRQ_TOP_STAMP)/abstract FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files $(SRQ_TOP_RTL) designs/srq_top.json constraints/srq_top.func.sdc \
	  constraints/srq_top.common.sdc $(SRQ_TOP_TILE_VIEWS) \
	  --config $(SRQ_TOP_CONFIG) --sections "libraries and corners" constraints synthesis \
	  --text "$(SRQ_TOP_DONT_USE)"

$(SRQ_TOP_KEY)/floorplan: $(SRQ_TOP_STAMP)/synth FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files flow/srq_top/floorplan.tcl flow/srq_top/pdn.tcl flow/srq_top/scan.tcl flow/lib/scan.tcl \
	  --config $(SRQ_TOP_CONFIG) --sections floorplan --after $(SRQ_TOP_KEY)/synth

$(SRQ_TOP_KEY)/place: $(SRQ_TOP_STAMP)/floorplan FORCE
	@$(SRQ_TOP_KEYGEN) $@ --files flow/srq_top/chains.tcl flow/srq_top/place.tcl flow/srq_top/scan.tcl flow/lib/scan.tcl \
	  --config $(SRQ_TOP_CONFIG) --sections placement --after $(SRQ_TOP_KEY)/floorplan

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

# checks
# check_flow.tcl holds each mode's SDC to the placed top, and the floorplan
# check holds it to the floorplan targets.
SRQ_TOP_PLACED = $(SRQ_TOP_RESULTS)/3_3_place_gp.odb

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

# The GUI writes no image unless it also writes a log.
srq_top-image: $(SRQ_TOP_STAMP)/place
	QT_QPA_PLATFORM=offscreen $(SRQ_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/srq_top/image.tcl \
	  RUN_LOG_NAME_STEM=image OPENROAD_CMD="openroad -gui -exit -no_init -log $(SRQ_TOP_WORK)/image_gui.log" \
	  IMAGE_ODB=$(CURDIR)/$(SRQ_TOP_PLACED) IMAGE_RESOLUTION=0.8 IMAGE_FILE=$(CURDIR)/$(SRQ_TOP_WORK)/srq_top_place.png

srq_top-clean:
	rm -rf $(SRQ_TOP_WORK)/key $(SRQ_TOP_WORK)/stamp $(SRQ_TOP_WORK)/results $(SRQ_TOP_WORK)/logs \
	  $(SRQ_TOP_WORK)/objects $(SRQ_TOP_WORK)/reports

.PHONY: FORCE
FORCE:
