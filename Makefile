PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Six threads on six fixed CPUs, so that placement repeats from run to run.
NUM_CORES ?= 6
FLOW_CPUS ?= 0-5

ci: tile-ci

.PHONY: ci tile-synth tile-floorplan tile-place tile-check tile-ci tile-early tile-report tile-image tile-fault-pin-side clean-tile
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
	@$(STAGE_KEY) $@ --files flow/srq_tile/scan.tcl flow/srq_tile/place.tcl flow/lib/scan.tcl \
	  --config $(TILE_CONFIG) --sections placement --after $(TILE_BUILD)/floorplan.key

$(TILE_BUILD)/place.done: $(TILE_BUILD)/place.key $(TILE_BUILD)/floorplan.done
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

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
	awk '/^DIEAREA/ {x = $$7 - 42} /^ *- iq_i\[0\] / {p = 1} p && /PLACED/ {sub(/PLACED \( -?[0-9]+/, "PLACED ( " x); p = 0} {print}' \
	  $(TILE_RESULTS)/3_3_place_gp.def > $(TILE_BUILD)/fault.def
	mv $(TILE_BUILD)/fault.def $(TILE_RESULTS)/3_3_place_gp.def

clean-tile:
	rm -rf $(TILE_BUILD)

-include flow/srq_top/top.mk
