# release 2.1, the 130 MHz grade before its power recovery
# Its own commit, in a worktree, builds both levels and the hand-off, whose layouts and abstracts
# release 2.2 kept the footprint of. The configurations potoo_corr_130 and potoo_rng_130 judge
# that build from here, through design descriptions whose paths lead into the worktree.
RELEASE_2_1_COMMIT := 8d5125f
RELEASE_2_1 := $(BUILD)/release_2_1
RELEASE_2_1_TREE := build/release_2_1/src
RELEASE_2_1_DESIGNS := build/release_2_1/designs
RELEASE_2_1_MAKE = $(MAKE) --no-print-directory -C $(RELEASE_2_1)/src THREADS=$(THREADS)

.PHONY: release-2-1-src release-2-1 signoff-2-1

$(RELEASE_2_1)/src/Makefile:
	rm -rf $(RELEASE_2_1)/src
	git -C $(REPO) worktree prune
	git -C $(REPO) worktree add --detach $(RELEASE_2_1)/src $(RELEASE_2_1_COMMIT)

release-2-1-src: $(RELEASE_2_1)/src/Makefile
	cd $(REPO) && $(PYTHON) scripts/relocate_design --root $(RELEASE_2_1_TREE) \
	  --design $(RELEASE_2_1_TREE)/designs/potoo_corr.json --out $(RELEASE_2_1_DESIGNS)/potoo_corr.json
	cd $(REPO) && $(PYTHON) scripts/relocate_design --root $(RELEASE_2_1_TREE) \
	  --design $(RELEASE_2_1_TREE)/design.json --out $(RELEASE_2_1_DESIGNS)/potoo_rng.json \
	  --bench-copies build/release_2_1/bench

# the layouts and abstracts that release 2.2 keeps the footprint of
release-2-1: release-2-1-src
	$(RELEASE_2_1_MAKE) route-corr views-corr route-top handoff HANDOFF_RUN=release_2_1

# release 2.1's whole runs, then its own checks across the levels in its worktree; its top's
# footprint is frozen against release 1.2's
signoff-2-1: release-2-1 release-1-2
	@status=0; \
	$(SIGNOFF) run signoff/potoo_corr_130.toml -j $(THREADS) --out $(RELEASE_2_1_TREE)/build/signoff_full_corr_130 || status=1; \
	$(SIGNOFF) run signoff/potoo_rng_130.toml -j $(THREADS) --out $(RELEASE_2_1_TREE)/build/signoff_full_top_130 || status=1; \
	$(RELEASE_2_1_MAKE) level-checks || status=1; \
	exit $$status

.PHONY: footprint-compare-bad
footprint-compare-bad:
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) scripts/lef_compare tests/cases/footprint_bad/before.lef tests/cases/footprint_bad/after.lef \
	  > $(BUILD)/checks/footprint_bad.txt; cat $(BUILD)/checks/footprint_bad.txt
	@if grep -q "^pins: .*; 0 gone, 0 new, 0 with other shapes" $(BUILD)/checks/footprint_bad.txt; then \
	  echo "footprint-compare-bad: a moved pin passed"; exit 1; fi
	@grep -q "^  shape b$$" $(BUILD)/checks/footprint_bad.txt || { echo "footprint-compare-bad: failed, but not on pin b"; exit 1; }
	@echo "footprint-compare-bad: failed as it must"
