# Vt mix and leakage at TT
.PHONY: tile-vt-mix vt-fault-slvt

# Recovery rewrites the tile's 6_final in place and leaves 6_1_fill, the
# same cells before it, so both figures come from one final stage.
TILE_REPORTS = $(TILE_BUILD)/reports/asap7/srq_tile/base
TILE_VT_MIX = $(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/vt_mix.tcl
tile-vt-mix: $(TILE_BUILD)/final.done
	$(TILE_VT_MIX) RUN_LOG_NAME_STEM=vt_mix_unrecovered VT_MIX_ODB=$(TILE_RESULTS)/6_1_fill.odb \
	  VT_MIX_REPORT=$(TILE_REPORTS)/vt_mix_unrecovered.txt
	$(TILE_VT_MIX) RUN_LOG_NAME_STEM=vt_mix_final VT_MIX_ODB=$(TILE_RESULTS)/6_final.odb \
	  VT_MIX_REPORT=$(TILE_REPORTS)/vt_mix_final.txt
	$(PYTHON) scripts/vt_mix.py --before $(TILE_REPORTS)/vt_mix_unrecovered.txt --after $(TILE_REPORTS)/vt_mix_final.txt

# A recovered tile with SLVT at 29.5% of its cells, which the check must
# refuse with exit 1. A report that cannot be read gives exit 2 instead, so
# the target passes only on the limit.
vt-fault-slvt:
	@out=$$($(PYTHON) scripts/vt_mix.py --before tests/cases/vt_mix_slvt_high_before.txt \
	  --after tests/cases/vt_mix_slvt_high_after.txt 2>&1); status=$$?; echo "$$out"; \
	  test $$status -eq 1 && echo "$$out" | grep -q "^FAIL .*SLVT .* over"
