# release 1.1 sources
# The 1.1 RTL and benches are release 1.0's with the patches in eco/
# applied, in a copy under build/, so that 1.0's own files still rebuild its
# databases. The copy is made again when a patch or a patched tree changes.
RELEASE_DIR = build/release_1.1
RELEASE_SRC = $(RELEASE_DIR)/src
RELEASE_PATCHES = $(sort $(wildcard eco/release_1.1_*.patch))
RELEASE_TREES = rtl tb model tests

.PHONY: release-sources

release-sources: $(RELEASE_DIR)/sources.done

$(RELEASE_DIR)/sources.key: FORCE
	@mkdir -p $(@D)
	@$(STAGE_KEY) $@ --files $(RELEASE_PATCHES) $(shell git ls-files $(RELEASE_TREES) 2>/dev/null || find $(RELEASE_TREES) -type f)

$(RELEASE_DIR)/sources.done: $(RELEASE_DIR)/sources.key
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)
	cp -r $(RELEASE_TREES) $(RELEASE_SRC)/
	for patch in $(RELEASE_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_SRC) < $$patch || exit 1; \
	done
	touch $@

# 1.1 synthesis of each level alone
# Each level's 1.1 RTL is synthesized with its 1.0 settings into a work
# folder of its own. The netlist is what equiv compares the ECO's result
# with, and the ECO's patch is taken from it.
release_files = $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
RELEASE_TILE_WORK = $(RELEASE_DIR)/srq_tile
RELEASE_TILE_SYNTH = $(RELEASE_TILE_WORK)/results/asap7/srq_tile/base/1_2_yosys.v
RELEASE_TILE_RTL = $(call release_files,designs/srq_tile_eco.json)
RELEASE_TOP_WORK = $(RELEASE_DIR)/srq_top
RELEASE_TOP_SYNTH = $(RELEASE_TOP_WORK)/results/asap7/srq_top/base/1_2_yosys.v
RELEASE_TOP_RTL = $(filter-out $(filter-out %/srq_pkg.sv %/srq_clock_gate.sv,$(RELEASE_TILE_RTL)),$(call release_files,designs/srq_top_eco.json))

.PHONY: release-tile-synth release-top-synth
release-tile-synth: $(RELEASE_TILE_WORK)/synth.done
release-top-synth: $(RELEASE_TOP_WORK)/synth.done

# The 1.1 synthesis has thread and CPU settings of its own, so that running
# it beside the base flow changes none of the base's stage keys.
RELEASE_CPUS ?= 12-14
RELEASE_THREADS ?= 3
RELEASE_TILE_ORFS = taskset -c $(RELEASE_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(PROJECT_ROOT)/$(RELEASE_TILE_WORK) PROJECT_ROOT=$(PROJECT_ROOT) \
  NUM_CORES=$(RELEASE_THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)'

$(RELEASE_TILE_WORK)/synth.key: $(RELEASE_DIR)/sources.done FORCE
	@mkdir -p $(@D)
	@$(STAGE_KEY) $@ --files $(RELEASE_TILE_RTL) $(TILE_SDC) $(ORFS_SCRIPTS) \
	  --config $(TILE_CONFIG) --sections "libraries and corners" constraints synthesis \
	  --text "$(TILE_DONT_USE)"

$(RELEASE_TILE_WORK)/synth.done: $(RELEASE_TILE_WORK)/synth.key
	$(RELEASE_TILE_ORFS) VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/,$(RELEASE_TILE_RTL))" clean_synth synth
	touch $@

$(RELEASE_TOP_WORK)/synth.key: $(RELEASE_DIR)/sources.done $(SRQ_TOP_STAMP)/abstract FORCE
	@mkdir -p $(@D)
	@$(SRQ_TOP_KEYGEN) $@ --files $(RELEASE_TOP_RTL) designs/srq_top_eco.json constraints/srq_top.func.sdc \
	  constraints/srq_top.common.sdc $(SRQ_TOP_TILE_VIEWS) flow/srq_top/synth.tcl flow/srq_top/unbuffer.v \
	  --config $(SRQ_TOP_CONFIG) --sections "libraries and corners" constraints synthesis \
	  --text "$(SRQ_TOP_DONT_USE)"

$(RELEASE_TOP_WORK)/synth.done: override SRQ_TOP_CPUS = $(RELEASE_CPUS)
$(RELEASE_TOP_WORK)/synth.done: override SRQ_TOP_THREADS = $(RELEASE_THREADS)
$(RELEASE_TOP_WORK)/synth.done: $(RELEASE_TOP_WORK)/synth.key
	$(SRQ_TOP_ORFS) WORK_HOME=$(RELEASE_TOP_WORK) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(RELEASE_TOP_RTL))" do-yosys-canonicalize do-yosys do-1_synth
	touch $@
