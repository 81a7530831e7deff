# release 2.2, the 130 MHz grade with its power recovered
# Its own commit, in a worktree, builds both levels and the hand-off. This release keeps its
# partition byte for byte and the footprint of both levels.
RELEASE_2_2_COMMIT := a47d73f
RELEASE_2_2 := $(BUILD)/release_2_2
RELEASE_2_2_MAKE = $(MAKE) --no-print-directory -C $(RELEASE_2_2)/src THREADS=$(THREADS)

.PHONY: release-2-2 release-2-2-timing compare-2-2 footprint-compare

$(RELEASE_2_2)/src/Makefile:
	rm -rf $(RELEASE_2_2)/src
	git -C $(REPO) worktree prune
	git -C $(REPO) worktree add --detach $(RELEASE_2_2)/src $(RELEASE_2_2_COMMIT)

# the layouts and abstracts whose footprint this release keeps
release-2-2: $(RELEASE_2_2)/src/Makefile
	$(RELEASE_2_2_MAKE) route-corr views-corr route-top handoff HANDOFF_RUN=release_2_2

# sign-off's parasitics and timing of release 2.2's layouts, from its own configurations in its
# worktree, for the checks whose bad case is release 2.2 itself
RELEASE_2_2_SIGNOFF_corr := build/release_2_2/src/build/signoff_timing_corr
RELEASE_2_2_SIGNOFF_top := build/release_2_2/src/build/signoff_timing_top
release-2-2-timing: release-2-2
	cd $(RELEASE_2_2)/src && $(SIGNOFF) run signoff/potoo_corr_130lp.toml --only timing -j $(THREADS) \
	  --out build/signoff_timing_corr > build/signoff_timing_corr.log 2>&1 || { tail -5 build/signoff_timing_corr.log; exit 1; }
	cd $(RELEASE_2_2)/src && $(SIGNOFF) run signoff/potoo_rng_130lp.toml --only timing -j $(THREADS) \
	  --out build/signoff_timing_top > build/signoff_timing_top.log 2>&1 || { tail -5 build/signoff_timing_top.log; exit 1; }
	@tail -1 $(RELEASE_2_2)/src/build/signoff_timing_corr.log; tail -1 $(RELEASE_2_2)/src/build/signoff_timing_top.log

# the partition's netlists and DEF against release 2.2's, byte for byte
COMPARE_2_2_FILES := corr/synth.v corr/final.v corr/final.def
compare-2-2: release-2-2 $(BUILD)/corr/final.def
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) scripts/build_compare $(RELEASE_2_2)/src/build $(BUILD) $(COMPARE_2_2_FILES) > $(BUILD)/checks/compare_2_2.txt; \
	status=$$?; cat $(BUILD)/checks/compare_2_2.txt; exit $$status

# both hand-off abstracts against release 2.2's: the same size, pins and pin shapes, and the same
# obstructions; the pins' antenna data may differ
FOOTPRINT_BEFORE_corr := $(RELEASE_2_2)/src/build/handoff/potoo_corr/potoo_corr.lef
FOOTPRINT_BEFORE_top := $(RELEASE_2_2)/src/build/handoff/potoo_rng/potoo_rng.lef
footprint-compare: $(HANDOFF)/potoo_corr/potoo_corr.lef $(HANDOFF)/potoo_rng/potoo_rng.lef
	@[ -s $(FOOTPRINT_BEFORE_top) ] || $(MAKE) --no-print-directory release-2-2
	@mkdir -p $(BUILD)/checks; status=0; for level in corr:potoo_corr top:potoo_rng; do \
	  before=$$([ $${level%%:*} = corr ] && echo $(FOOTPRINT_BEFORE_corr) || echo $(FOOTPRINT_BEFORE_top)); \
	  echo "$${level#*:}: release 2.2 against this hand-off"; \
	  $(PYTHON) scripts/lef_compare $$before $(HANDOFF)/$${level#*:}/$${level#*:}.lef > $(BUILD)/checks/footprint_$${level%%:*}.txt || status=1; \
	  cat $(BUILD)/checks/footprint_$${level%%:*}.txt; \
	  if grep -q ": DIFFERENT" $(BUILD)/checks/footprint_$${level%%:*}.txt || \
	    ! grep -q "^pins: .*; 0 gone, 0 new, 0 with other shapes" $(BUILD)/checks/footprint_$${level%%:*}.txt || \
	    grep "^obstruction" $(BUILD)/checks/footprint_$${level%%:*}.txt | grep -vq ", same$$"; then \
	    echo "footprint-compare: $${level#*:}: FAIL"; status=1; else echo "footprint-compare: $${level#*:}: PASS"; fi; \
	done; exit $$status
