# release 1.2's rerouted nets and moved Liberty arcs, traced on the build in its worktree
# The release build is only read. Its ECO, release 1.1's rebuild, the ECO's whole run and the ECO's
# hand-off views stand in the worktree's build, and the trace writes into TRACE_OUT.
TRACE_ECO ?= $(RELEASE_1_2)/src/build/eco
TRACE_START ?= $(RELEASE_1_2)/src/build/release_1_1
TRACE_SIGNOFF ?= $(RELEASE_1_2)/src/build/signoff_full_eco
TRACE_HANDOFF ?= $(RELEASE_1_2)/src/build/handoff_eco
TRACE_OUT ?= $(RELEASE_1_2)/trace
TRACE_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: eco-reroutes eco-reroutes-bad eco-arcs eco-arcs-bad

# the frozen check's own DEFs of the ECO's whole run, against the ECO's list and the check's count
eco-reroutes:
	@[ -s $(TRACE_SIGNOFF)/report.json ] || { echo "eco-reroutes: $(TRACE_SIGNOFF)/report.json is missing, run make signoff-1-2 first"; exit 1; }
	@mkdir -p $(TRACE_OUT)
	@$(PYTHON) scripts/reroute_check --before $(TRACE_SIGNOFF)/frozen/start.def --after $(TRACE_SIGNOFF)/frozen/final.def \
	  --listed $(TRACE_ECO)/eco.log --tech-lef $(TRACE_TECH_LEF) --expect $(TRACE_SIGNOFF)/report.json \
	  > $(TRACE_OUT)/reroutes.txt; status=$$?; cat $(TRACE_OUT)/reroutes.txt; exit $$status

# a net moved far from the change, a pin that the change does not list, a count apart from the
# check's, and a wire that cannot be read
REROUTES_BAD := tests/cases/eco_reroutes_bad
eco-reroutes-bad:
	@mkdir -p $(BUILD)/checks
	@if $(PYTHON) scripts/reroute_check --before $(REROUTES_BAD)/before.def --after $(REROUTES_BAD)/after.def \
	  --listed $(REROUTES_BAD)/eco.log --tech-lef $(TRACE_TECH_LEF) --expect $(REROUTES_BAD)/report.json \
	  > $(BUILD)/checks/eco_reroutes_bad.txt 2>&1; then cat $(BUILD)/checks/eco_reroutes_bad.txt; \
	  echo "eco-reroutes-bad: the trace passed unlisted changes"; exit 1; fi
	@for message in "FAIL n_far changed" "FAIL n_moved: pins changed" "FAIL 4 nets found, the frozen check counts 5"; do \
	  grep -q "$$message" $(BUILD)/checks/eco_reroutes_bad.txt || \
	  { cat $(BUILD)/checks/eco_reroutes_bad.txt; echo "eco-reroutes-bad: not seen: $$message"; exit 1; }; done
	@if grep -q "FAIL n_near" $(BUILD)/checks/eco_reroutes_bad.txt; then \
	  echo "eco-reroutes-bad: the trace failed a net beside the change"; exit 1; fi
	@if $(PYTHON) scripts/reroute_check --before $(REROUTES_BAD)/cut.def --after $(REROUTES_BAD)/after.def \
	  --listed $(REROUTES_BAD)/eco.log --tech-lef $(TRACE_TECH_LEF) > $(BUILD)/checks/eco_reroutes_cut.txt 2>&1; then \
	  cat $(BUILD)/checks/eco_reroutes_cut.txt; echo "eco-reroutes-bad: the trace read a wire it cannot read"; exit 1; fi
	@grep -q "cannot run: .*cannot read 'TAPERX'" $(BUILD)/checks/eco_reroutes_cut.txt || \
	  { cat $(BUILD)/checks/eco_reroutes_cut.txt; echo "eco-reroutes-bad: the trace failed, but not on the wire"; exit 1; }
	@echo "eco-reroutes-bad: failed as it must"

# Release 1.2 made the ECO's views by its own make handoff with the ECO as the top, and
# make signoff-1-2 does not, so they are made here when missing. Of the ECO-as-top settings the
# hand-off reads only the layout folder and the database.
$(TRACE_HANDOFF)/potoo_rng/potoo_rng_slow.lib:
	$(RELEASE_1_2_MAKE) handoff TOP_OUT=$(TRACE_ECO) TOP_ODB=$(TRACE_ECO)/6_final.odb \
	  HANDOFF=$(TRACE_HANDOFF) HANDOFF_RUN=release_1_2

# Each release's top is timed in a session set up as its hand-off view's own, which must write that
# view again to the byte, and again on parasitics extracted without the metal fill.
ARC_RELEASES := release_1_1 eco
ARC_ODB_release_1_1 = $(TRACE_START)/src/build/top/results/ihp-sg13g2/$(DESIGN_top)/base/6_final.odb
ARC_ODB_eco = $(TRACE_ECO)/6_final.odb
ARC_VIEWS_release_1_1 = $(TRACE_START)/handoff
ARC_VIEWS_eco = $(TRACE_HANDOFF)
# nets that the trace names, whose coupling is listed
ARC_NETS := net2685 net2681 net2674 net2675 net2680 clknet_0__00733_ clknet_4_10__f__00733_ clknet_0_clk

# $(1) release, $(2) corner
arc_libs = $(HANDOFF_CELLS_$(2)) $(foreach sram,$(SRAMS_top),$(SRAM_DIR)/lib/$(sram)_$(HANDOFF_SRAM_$(2)).lib) \
  $(ARC_VIEWS_$(1))/potoo_corr/potoo_corr_$(2).lib

# $(1) release, $(2) corner, $(3) parasitics, $(4) output name
define arc_session
	cd $(REPO) && ARC_ODB=$(ARC_ODB_$(1)) ARC_LIBS="$(call arc_libs,$(1),$(2))" \
	  ARC_SDC=$(ARC_VIEWS_$(1))/work/potoo_rng_views.sdc ARC_SPEF=$(3) ARC_REPORT=$(TRACE_OUT)/$(4).rpt \
	  ARC_LIB_OUT=$(TRACE_OUT)/$(4).lib ARC_LIB_NAME=potoo_rng_$(2) $(PNR) scripts/arc_paths.tcl \
	  > $(TRACE_OUT)/$(4).log 2>&1 || { tail -20 $(TRACE_OUT)/$(4).log; exit 1; }

endef

# $(1) release, $(2) with or without the fill
define arc_extract
	cd $(REPO) && ARC_ODB=$(ARC_ODB_$(1)) ARC_FILL=$(2) ARC_RC_RULES=$(HANDOFF_RC_RULES) \
	  ARC_NOMINAL_SPEF=$(TRACE_OUT)/$(1)_$(2)_fill.spef $(PNR) scripts/arc_paths.tcl \
	  > $(TRACE_OUT)/$(1)_$(2)_fill.log 2>&1 || { tail -20 $(TRACE_OUT)/$(1)_$(2)_fill.log; exit 1; }

endef

# $(1) release
define arc_scale
	$(foreach corner,$(HANDOFF_CORNERS),$(PYTHON) scripts/spef_scale --factor $(HANDOFF_CAP_$(corner)) \
	  $(TRACE_OUT)/$(1)_without_fill.spef $(TRACE_OUT)/$(1)_without_fill_$(corner).spef > /dev/null && ) true

endef

# $(1) corner, $(2) name suffix, $(3) label
define arc_compare
	$(PYTHON) scripts/arc_trace --label "$(3)" --before $(TRACE_OUT)/release_1_1_$(1)$(2).lib \
	  --after $(TRACE_OUT)/eco_$(1)$(2).lib --before-paths $(TRACE_OUT)/release_1_1_$(1)$(2).rpt \
	  --after-paths $(TRACE_OUT)/eco_$(1)$(2).rpt --list 40 > $(TRACE_OUT)/arcs_$(1)$(2).txt || \
	  { cat $(TRACE_OUT)/arcs_$(1)$(2).txt; exit 1; }
	sed -n '2,3p;/by the stage that changed most/,$$p' $(TRACE_OUT)/arcs_$(1)$(2).txt

endef

# $(1) release, $(2) corner
define arc_same
	cmp -s $(TRACE_OUT)/$(1)_$(2).lib $(ARC_VIEWS_$(1))/potoo_rng/potoo_rng_$(2).lib || \
	  { echo "eco-arcs: the session did not write $(ARC_VIEWS_$(1))/potoo_rng/potoo_rng_$(2).lib again"; exit 1; }

endef

# $(1) release 1.1's parasitics, $(2) the ECO's, $(3) output name
define arc_coupling
	$(PYTHON) scripts/spef_coupling $(1) $(2) $(ARC_NETS) > $(TRACE_OUT)/$(3).txt; \
	  status=$$?; cat $(TRACE_OUT)/$(3).txt; exit $$status
endef

eco-arcs: $(TRACE_HANDOFF)/potoo_rng/potoo_rng_slow.lib
	@for view in $(foreach release,$(ARC_RELEASES),$(ARC_ODB_$(release)) $(ARC_VIEWS_$(release))/potoo_rng/potoo_rng_slow.lib); do \
	  [ -s $$view ] || { echo "eco-arcs: $$view is missing, run make signoff-1-2 first"; exit 1; }; done
	mkdir -p $(TRACE_OUT)
	$(foreach release,$(ARC_RELEASES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call arc_session,$(release),$(corner),$(ARC_VIEWS_$(release))/potoo_rng/potoo_rng_$(corner).spef,$(release)_$(corner))))
	$(foreach release,$(ARC_RELEASES),$(foreach corner,$(HANDOFF_CORNERS),$(call arc_same,$(release),$(corner))))
	$(foreach release,$(ARC_RELEASES),$(call arc_extract,$(release),with))
	$(foreach release,$(ARC_RELEASES),cmp -s $(TRACE_OUT)/$(release)_with_fill.spef $(ARC_VIEWS_$(release))/work/potoo_rng_nominal.spef || \
	  { echo "eco-arcs: the extraction did not write $(ARC_VIEWS_$(release))/work/potoo_rng_nominal.spef again"; exit 1; };)
	@echo "eco-arcs: every view and both nominal parasitics written again to the byte"
	$(foreach release,$(ARC_RELEASES),$(call arc_extract,$(release),without))
	$(foreach release,$(ARC_RELEASES),$(call arc_scale,$(release)))
	$(foreach release,$(ARC_RELEASES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call arc_session,$(release),$(corner),$(TRACE_OUT)/$(release)_without_fill_$(corner).spef,$(release)_$(corner)_without_fill)))
	$(foreach corner,$(HANDOFF_CORNERS),$(call arc_compare,$(corner),,$(corner)))
	$(foreach corner,$(HANDOFF_CORNERS),$(call arc_compare,$(corner),_without_fill,$(corner) without fill))
	$(call arc_coupling,$(ARC_VIEWS_release_1_1)/work/potoo_rng_nominal.spef,$(ARC_VIEWS_eco)/work/potoo_rng_nominal.spef,coupling)
	$(call arc_coupling,$(TRACE_OUT)/release_1_1_without_fill.spef,$(TRACE_OUT)/eco_without_fill.spef,coupling_without_fill)

# an arc that moved without a path behind it, and a view cut short
ARCS_BAD := tests/cases/eco_arcs_bad
eco-arcs-bad:
	@mkdir -p $(BUILD)/checks
	@if $(PYTHON) scripts/arc_trace --label bad --before $(ARCS_BAD)/before.lib --after $(ARCS_BAD)/after.lib \
	  --before-paths $(ARCS_BAD)/paths.rpt --after-paths $(ARCS_BAD)/paths.rpt > $(BUILD)/checks/eco_arcs_bad.txt 2>&1; then \
	  cat $(BUILD)/checks/eco_arcs_bad.txt; echo "eco-arcs-bad: the trace passed an arc without a path"; exit 1; fi
	@grep -q "FAIL q clk rising_edge: no max rise path through q" $(BUILD)/checks/eco_arcs_bad.txt || \
	  { cat $(BUILD)/checks/eco_arcs_bad.txt; echo "eco-arcs-bad: the trace failed, but not on q"; exit 1; }
	@if $(PYTHON) scripts/arc_trace --label bad --before $(ARCS_BAD)/cut.lib --after $(ARCS_BAD)/after.lib \
	  --before-paths $(ARCS_BAD)/paths.rpt --after-paths $(ARCS_BAD)/paths.rpt > $(BUILD)/checks/eco_arcs_cut.txt 2>&1; then \
	  cat $(BUILD)/checks/eco_arcs_cut.txt; echo "eco-arcs-bad: the trace read a view cut short"; exit 1; fi
	@grep -q "cannot run: .*ends inside a group" $(BUILD)/checks/eco_arcs_cut.txt || \
	  { cat $(BUILD)/checks/eco_arcs_cut.txt; echo "eco-arcs-bad: the trace failed, but not on the cut"; exit 1; }
	@echo "eco-arcs-bad: failed as it must"
