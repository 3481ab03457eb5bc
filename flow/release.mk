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
