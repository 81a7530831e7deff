# release 1.2, the 115 MHz grade: release 1.1's top with the lock qualification made in metal
# Its own commit, in a worktree, builds both levels, release 1.1's top and the ECO on it, and runs
# the ECO's own checks and the checks across the levels. The configurations potoo_corr, potoo_rng
# and potoo_rng_eco1 judge that build from here, through design descriptions whose paths lead into
# the worktree.
RELEASE_1_2_COMMIT := 57ac4d7
RELEASE_1_2 := $(BUILD)/release_1_2
RELEASE_1_2_TREE := build/release_1_2/src
RELEASE_1_2_DESIGNS := build/release_1_2/designs
RELEASE_1_2_MAKE = $(MAKE) --no-print-directory -C $(RELEASE_1_2)/src THREADS=$(THREADS)
RELEASE_1_2_SOURCES := rtl tb model design.json designs

.PHONY: release-1-2-src release-1-2 eco signoff-1-2 signoff-top-1-1 bench-1-2 checks-bad-1-2

# the ECO's patch applies to the sources of release 1.1, which the release 1.2 commit keeps unchanged
$(RELEASE_1_2)/src/Makefile:
	git -C $(REPO) diff --quiet $(RELEASE_1_1_COMMIT) $(RELEASE_1_2_COMMIT) -- $(RELEASE_1_2_SOURCES) || \
	  { echo "release-1-2: the sources of $(RELEASE_1_2_COMMIT) are not those of release 1.1"; exit 1; }
	rm -rf $(RELEASE_1_2)/src
	git -C $(REPO) worktree prune
	git -C $(REPO) worktree add --detach $(RELEASE_1_2)/src $(RELEASE_1_2_COMMIT)

# Release 1.1's bench names its vectors by a path from the root, where this checkout now has release
# 1.2's, so its runs take a copy with that path moved into the worktree.
release-1-2-src: $(RELEASE_1_2)/src/Makefile
	$(RELEASE_1_2_MAKE) eco-src
	cd $(REPO) && $(PYTHON) scripts/relocate_design --root $(RELEASE_1_2_TREE) \
	  --design $(RELEASE_1_2_TREE)/designs/potoo_corr.json --out $(RELEASE_1_2_DESIGNS)/potoo_corr.json
	cd $(REPO) && $(PYTHON) scripts/relocate_design --root $(RELEASE_1_2_TREE) \
	  --design $(RELEASE_1_2_TREE)/design.json --out $(RELEASE_1_2_DESIGNS)/potoo_rng.json \
	  --bench-copies build/release_1_2/bench
	cd $(REPO) && $(PYTHON) scripts/relocate_design --root $(RELEASE_1_2_TREE) \
	  --design $(RELEASE_1_2_TREE)/build/eco/design.json --out $(RELEASE_1_2_DESIGNS)/potoo_rng_eco1.json

# the layouts that the 130 MHz grade keeps the footprint of: the partition and the ECO's top
release-1-2: release-1-2-src
	$(RELEASE_1_2_MAKE) route-corr views-corr route-top eco

eco: release-1-2

# the whole runs of the partition and the ECO, the release's own checks in its worktree, then the
# trace of its rerouted nets and moved arcs (flow/eco_trace.mk)
signoff-1-2: release-1-2-src
	$(RELEASE_1_2_MAKE) route-corr views-corr route-top release-1-0 release-1-1 eco
	@status=0; \
	$(SIGNOFF) run signoff/potoo_corr.toml -j $(THREADS) --out $(RELEASE_1_2_TREE)/build/signoff_full_corr || status=1; \
	$(SIGNOFF) run signoff/potoo_rng_eco1.toml -j $(THREADS) --out $(RELEASE_1_2_TREE)/build/signoff_full_eco || status=1; \
	$(RELEASE_1_2_MAKE) eco-checks || status=1; \
	$(MAKE) --no-print-directory -k eco-reroutes eco-arcs THREADS=$(THREADS) || status=1; \
	exit $$status

# release 1.1's top, by hand
signoff-top-1-1: release-1-2-src
	$(RELEASE_1_2_MAKE) route-corr views-corr route-top release-1-0
	$(SIGNOFF) run signoff/potoo_rng.toml -j $(THREADS) --out $(RELEASE_1_2_TREE)/build/signoff_full_top

# the benches of the 115 MHz configurations, and the bad cases of the ECO's own checks
bench-1-2: release-1-2-src
	@status=0; for config in potoo_corr potoo_rng potoo_rng_eco1; do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(THREADS) --only lock,design,bench --out build/signoff_bench_$$config || status=1; \
	done; exit $$status

checks-bad-1-2: release-1-2-src
	$(RELEASE_1_2_MAKE) -k eco-model eco-tests-bad eco-start-check-bad eco-paths-bad eco-wire-bad eco-compare-bad

# release 1.1's partition pins, which the 130 MHz partition keeps
flow/corr/pins_release_1_1.tcl: release-1-2
	cd $(REPO) && $(PYTHON) scripts/pin_positions --def $(RELEASE_1_2_TREE)/build/corr/final.def \
	  --source "release 1.1's routed partition layout, as release 1.2 carries it (make release-1-2)" --out $@
