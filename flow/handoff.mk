# hand-off folders
# Each level's folder holds its GDS, LEF, final netlist and SPEF, its Liberty
# views at SS, TT and FF, and one SDC for each mode in constraints/. The views
# keep the flow's corner names: SS is WC, TT is TC and FF is BC. ASAP7 has one
# RC rule set in this flow (rcx_patterns.rules), so the one SPEF extracted
# with it is delivered and serves every corner.
HANDOFF_DIR ?= build/handoff
HANDOFF_TILE_FROM ?= $(TILE_RESULTS)
HANDOFF_TOP_FROM ?= $(CURDIR)/$(SRQ_TOP_HANDOFF)
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py
handoff_modes = $(filter-out common,$(patsubst constraints/$(1).%.sdc,%,$(wildcard constraints/$(1).*.sdc)))

.PHONY: handoff handoff-tile handoff-top tile-fault-handoff-sdc

handoff: handoff-tile handoff-top

# The SDC of each mode is written by openroad from the final database and its
# SPEF, so that the budgets that the constraints measure are written as
# numbers. The shift mode leaves scan_en free (write_mode_sdc.tcl).
# $(1) design, $(2) its final results, $(3) its flow command, $(4) check options
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(2)/$(1).lef $(2)/$(1)_WC.lib $(2)/$(1)_TC.lib $(2)/$(1)_BC.lib $(HANDOFF_DIR)/$(1)
	for mode in $(call handoff_modes,$(1)); do \
	  $(3) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/write_mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_$$mode \
	    MODE_ODB=$(2)/6_final.odb MODE_SPEF=$(2)/6_final.spef MODE_SDC=$(PROJECT_ROOT)/constraints/$(1).$$mode.sdc \
	    MODE_OUT=$(abspath $(HANDOFF_DIR))/$(1)/$(1).$$mode.sdc $$([ $$mode = shift ] && echo MODE_SCAN_EN_FREE=1) || exit 1; \
	done
	$(HANDOFF_CHECK) $(HANDOFF_DIR)/$(1) $(4)
endef

handoff-tile:
	$(call handoff_level,srq_tile,$(HANDOFF_TILE_FROM),$(TILE_ORFS))

# The top's LEF must keep M7 open at the syndrome bands (views.tcl).
handoff-top:
	$(call handoff_level,srq_top,$(HANDOFF_TOP_FROM),$(SRQ_TOP_ORFS),--m7-bands)

# A copy of the tile's hand-off whose func SDC is the project's own, with its
# source and budget procedure, which the check must refuse.
HANDOFF_FAULT ?= build/handoff_fault
tile-fault-handoff-sdc:
	rm -rf $(HANDOFF_FAULT)/srq_tile
	mkdir -p $(HANDOFF_FAULT)
	cp -r $(HANDOFF_DIR)/srq_tile $(HANDOFF_FAULT)/srq_tile
	cp constraints/srq_tile.func.sdc $(HANDOFF_FAULT)/srq_tile/srq_tile.func.sdc
	! $(HANDOFF_CHECK) $(HANDOFF_FAULT)/srq_tile
