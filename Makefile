PROJECT_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
# a Python with the klayout module, for the GDS steps
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Eight threads on eight fixed CPUs, so that placement and routing repeat
# from run to run.
NUM_CORES ?= 8
FLOW_CPUS ?= 4-11

CI_STEPS = model-test fourstate-tile fourstate-top function-tile function-top tile-check tile-early early-top vt-fault-slvt gds-vias-test \
  gds-cells-test view-arcs-fault

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# the GDS via renaming on two small layouts that the test writes, with the
# merge fault reproduced first (tests/test_gds_unique_vias.py)
gds-vias-test:
	$(KLAYOUT_PYTHON) tests/test_gds_unique_vias.py

# The view check on a two-tile stand-in's view and flat port-arcs log, both
# written by write_views.tcl and flat_timing.tcl, must pass as written and
# fail on the copy whose hold check of iq[0] was made 20 ps better.
view-arcs-fault:
	$(PYTHON) scripts/view_arcs.py --view tests/cases/view_arcs_BC.lib --flat tests/cases/view_arcs_FF.log
	@out=$$($(PYTHON) scripts/view_arcs.py --view tests/cases/view_arcs_hold_better_BC.lib \
	  --flat tests/cases/view_arcs_FF.log 2>&1); status=$$?; echo "$$out" | tail -n 3; \
	  test $$status -eq 1 && echo "$$out" | grep -q "^VIEW ARCS FAIL"

# the merge's doubled standard cells reproduced, then left once
# (tests/test_gds_single_cells.py)
gds-cells-test:
	$(KLAYOUT_PYTHON) tests/test_gds_single_cells.py

.PHONY: gds-vias-test gds-cells-test view-arcs-fault ci ci-steps tile-synth tile-floorplan tile-place tile-check tile-ci tile-early tile-report tile-image tile-fault-pin-side tile-fault-pin-order clean-tile \
  tile-cts tile-grt tile-route tile-final tile-views tile-report-cts tile-report-final tile-image-route
FORCE:

# srq_tile
TILE_BUILD := $(PROJECT_ROOT)/build/srq_tile
TILE_CONFIG := $(PROJECT_ROOT)/flow/srq_tile/config.mk
TILE_RESULTS := $(TILE_BUILD)/results/asap7/srq_tile/base
TILE_PLACED := $(TILE_RESULTS)/3_3_place_gp.odb
TILE_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/srq_tile.json'))['files']))")
TILE_SDC := $(wildcard constraints/srq_tile*.sdc)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
TILE_SETTINGS := NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) PROJECT_ROOT=$(PROJECT_ROOT) $(TILE_SETTINGS)
STAGE_KEY = $(PYTHON) flow/lib/stage_key.py
ORFS_SCRIPTS = $(FLOW_HOME)/platforms/asap7/config.mk $(wildcard $(FLOW_HOME)/scripts/*.tcl)

tile-synth: $(TILE_BUILD)/synth.done
tile-floorplan: $(TILE_BUILD)/floorplan.done
tile-place: $(TILE_BUILD)/place.done

# Each stage reruns when the key of its inputs changes. A key is rewritten
# only when its content differs, so touching a file reruns nothing.
$(TILE_BUILD)/synth.key: FORCE
	@$(STAGE_KEY) $@ --files $(TILE_RTL) $(TILE_SDC) $(ORFS_SCRIPTS) \
	  --config $(TILE_CONFIG) --sections "libraries and corners" constraints synthesis \
	  --text "$(TILE_SETTINGS)"

$(TILE_BUILD)/synth.done: $(TILE_BUILD)/synth.key
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth
	touch $@

$(TILE_BUILD)/floorplan.key: FORCE | $(TILE_BUILD)/synth.key
	@$(STAGE_KEY) $@ --files flow/srq_tile/floorplan.tcl flow/lib/scan.tcl \
	  --config $(TILE_CONFIG) --sections floorplan --after $(TILE_BUILD)/synth.key

$(TILE_BUILD)/floorplan.done: $(TILE_BUILD)/floorplan.key $(TILE_BUILD)/synth.done
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/srq_tile/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan
	touch $@

$(TILE_BUILD)/place.key: FORCE | $(TILE_BUILD)/floorplan.key
	@$(STAGE_KEY) $@ --files flow/srq_tile/scan.tcl flow/srq_tile/pins.tcl flow/srq_tile/place.tcl flow/lib/scan.tcl \
	  --config $(TILE_CONFIG) --sections placement --after $(TILE_BUILD)/floorplan.key

$(TILE_BUILD)/place.done: $(TILE_BUILD)/place.key $(TILE_BUILD)/floorplan.done
	$(TILE_ORFS) do-3_1_place_gp_skip_io
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/srq_tile/pins.tcl RUN_LOG_NAME_STEM=3_2_place_iop
	$(TILE_ORFS) do-3_3_place_gp
	touch $@

tile-cts: $(TILE_BUILD)/cts.done
tile-grt: $(TILE_BUILD)/grt.done
tile-route: $(TILE_BUILD)/route.done
tile-final: $(TILE_BUILD)/final.done

$(TILE_BUILD)/cts.key: FORCE | $(TILE_BUILD)/place.key
	@$(STAGE_KEY) $@ --files flow/srq_tile/clock.tcl flow/lib/set_rc.tcl \
	  --config $(TILE_CONFIG) --sections "clock tree" --after $(TILE_BUILD)/place.key

# legalization, then the tree with its own repair
$(TILE_BUILD)/cts.done: $(TILE_BUILD)/cts.key $(TILE_BUILD)/place.done
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	touch $@

$(TILE_BUILD)/grt.key: FORCE | $(TILE_BUILD)/cts.key
	@$(STAGE_KEY) $@ --files flow/srq_tile/route.tcl \
	  --config $(TILE_CONFIG) --sections "global route" --after $(TILE_BUILD)/cts.key

$(TILE_BUILD)/grt.done: $(TILE_BUILD)/grt.key $(TILE_BUILD)/cts.done
	$(TILE_ORFS) do-5_1_grt
	touch $@

$(TILE_BUILD)/route.key: FORCE | $(TILE_BUILD)/grt.key
	@$(STAGE_KEY) $@ --config $(TILE_CONFIG) --sections "detailed route" --after $(TILE_BUILD)/grt.key

$(TILE_BUILD)/route.done: $(TILE_BUILD)/route.key $(TILE_BUILD)/grt.done
	$(TILE_ORFS) do-5_2_route
	touch $@

$(TILE_BUILD)/final.key: FORCE | $(TILE_BUILD)/route.key
	@$(STAGE_KEY) $@ --files flow/srq_tile/recover.tcl flow/lib/report.tcl scripts/gds_unique_vias.py \
	  --config $(TILE_CONFIG) --sections final --after $(TILE_BUILD)/route.key

# fill cells, the final database and report, Vt recovery in place on
# 6_final, and the GDS of the recovered tile, whose generated via cells get
# the tile's name so that the top's merge and the chip's cannot meet them
$(TILE_BUILD)/final.done: $(TILE_BUILD)/final.key $(TILE_BUILD)/route.done
	$(TILE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/srq_tile/recover.tcl RUN_LOG_NAME_STEM=6_recover
	$(TILE_ORFS) do-gds
	$(KLAYOUT_PYTHON) scripts/gds_unique_vias.py --top srq_tile --prefix srq_tile \
	  $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_1_merged.gds
	touch $@

# Hand-off views beside the routed database, where the top reads them:
# srq_tile.lef, srq_tile_WC.lib, srq_tile_TC.lib and srq_tile_BC.lib, with
# the netlist 6_final.v, the parasitics 6_final.spef and the GDS 6_final.gds.
tile-views: $(TILE_BUILD)/final.done
	for corner in WC TC BC; do \
	  $(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_ODB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef \
	    VIEW_SDC=$(PROJECT_ROOT)/constraints/srq_tile.func.sdc VIEW_DIR=$(TILE_RESULTS) || exit 1; \
	done

# timing at both corners, clock slew at TT, Vt mix and leakage
TILE_REPORT = $(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/report_routed.tcl
tile-report-cts: $(TILE_BUILD)/cts.done
	$(TILE_REPORT) RUN_LOG_NAME_STEM=report_cts REPORT_ODB=$(TILE_RESULTS)/4_cts.odb \
	  REPORT_SDC=$(PROJECT_ROOT)/constraints/srq_tile.func.sdc
	$(TILE_REPORT) RUN_LOG_NAME_STEM=report_cts_shift REPORT_ODB=$(TILE_RESULTS)/4_cts.odb \
	  REPORT_SDC=$(PROJECT_ROOT)/constraints/srq_tile.shift.sdc REPORT_SHIFT=1
	$(TILE_REPORT) RUN_LOG_NAME_STEM=report_cts_slew REPORT_ODB=$(TILE_RESULTS)/4_cts.odb \
	  REPORT_SDC=$(PROJECT_ROOT)/constraints/srq_tile.func.sdc REPORT_CORNERS=TC

tile-report-final: $(TILE_BUILD)/final.done
	$(TILE_REPORT) RUN_LOG_NAME_STEM=report_unrecovered REPORT_ODB=$(TILE_RESULTS)/6_1_fill.odb \
	  REPORT_SDC=$(PROJECT_ROOT)/constraints/srq_tile.func.sdc REPORT_SPEF=$(TILE_RESULTS)/6_final.spef
	$(TILE_REPORT) RUN_LOG_NAME_STEM=report_final REPORT_ODB=$(TILE_RESULTS)/6_final.odb \
	  REPORT_SDC=$(PROJECT_ROOT)/constraints/srq_tile.func.sdc REPORT_SPEF=$(TILE_RESULTS)/6_final.spef
	$(TILE_REPORT) RUN_LOG_NAME_STEM=report_final_shift REPORT_ODB=$(TILE_RESULTS)/6_final.odb \
	  REPORT_SDC=$(PROJECT_ROOT)/constraints/srq_tile.shift.sdc REPORT_SHIFT=1 REPORT_SPEF=$(TILE_RESULTS)/6_final.spef
	$(TILE_REPORT) RUN_LOG_NAME_STEM=report_final_slew REPORT_ODB=$(TILE_RESULTS)/6_final.odb \
	  REPORT_SDC=$(PROJECT_ROOT)/constraints/srq_tile.func.sdc REPORT_SPEF=$(TILE_RESULTS)/6_final.spef REPORT_CORNERS=TC

tile-image-route: $(TILE_BUILD)/final.done
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TILE_RESULTS)/6_final.odb IMAGE_WIDTH=360 IMAGE_FILE=$(TILE_BUILD)/srq_tile_route.png \
	  openroad -no_init -exit flow/lib/save_image.tcl

# flow checks on the placed tile, one session a mode
tile-check: $(TILE_BUILD)/place.done
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/check_flow.tcl RUN_LOG_NAME_STEM=check_func \
	  CHECK_ODB=$(TILE_PLACED) CHECK_SDC=$(PROJECT_ROOT)/constraints/srq_tile.func.sdc
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/check_flow.tcl RUN_LOG_NAME_STEM=check_shift \
	  CHECK_ODB=$(TILE_PLACED) CHECK_SDC=$(PROJECT_ROOT)/constraints/srq_tile.shift.sdc CHECK_SHIFT_ENABLE=scan_en
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_tile_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TILE_PLACED)

tile-ci: tile-check tile-early

tile-early: $(TILE_BUILD)/place.done
	signoff run signoff/srq_tile.toml --early $(TILE_PLACED) --out build/signoff_early/srq_tile

# timing, Vt mix and leakage of the placed tile
tile-report: $(TILE_BUILD)/place.done
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  REPORT_ODB=$(TILE_PLACED) REPORT_SDC=$(PROJECT_ROOT)/constraints/srq_tile.func.sdc

tile-image: $(TILE_BUILD)/place.done
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TILE_PLACED) IMAGE_WIDTH=380 IMAGE_FILE=$(TILE_BUILD)/srq_tile_place.png \
	  openroad -no_init -exit flow/lib/save_image.tcl

# A copy of the placed DEF with iq_i[0] moved to the east edge, which the
# floorplan check must refuse. signoff plants it in a copy of the project.
tile-fault-pin-side:
	awk '/^DIEAREA/ {x = $$7 - 42} /^ *- iq_i\[0\] / {p = 1} p && /(PLACED|FIXED)/ {sub(/(PLACED|FIXED) \( -?[0-9]+/, "FIXED ( " x); p = 0} {print}' \
	  $(TILE_RESULTS)/3_3_place_gp.def > $(TILE_BUILD)/fault.def
	mv $(TILE_BUILD)/fault.def $(TILE_RESULTS)/3_3_place_gp.def

# The same with iq_i[0] and iq_i[1] swapped, which the check must refuse for
# the bit order.
tile-fault-pin-order:
	awk 'FNR == 1 {pass++} /^ *- iq_i\[[01]\] \+ NET/ {bit = $$2} \
	  bit != "" && /(PLACED|FIXED) \(/ {if (pass == 1) place[bit] = $$0; else $$0 = place[bit == "iq_i[0]" ? "iq_i[1]" : "iq_i[0]"]; bit = ""} \
	  pass == 2' $(TILE_RESULTS)/3_3_place_gp.def $(TILE_RESULTS)/3_3_place_gp.def > $(TILE_BUILD)/fault.def
	mv $(TILE_BUILD)/fault.def $(TILE_RESULTS)/3_3_place_gp.def

clean-tile:
	rm -rf $(TILE_BUILD)

include flow/checks.mk
include flow/vt.mk
-include flow/srq_top/top.mk
-include flow/signoff.mk
-include flow/handoff.mk
