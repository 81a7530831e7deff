# release 1.2: the top's function changed in metal on release 1.1's routed top
# The frozen RTL, testbench and model stay as they are. eco/release_1_2.patch changes a copy of them
# in build/eco/src, which the ECO's sign-off configuration reads through build/eco/design.json.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/release_1_2.patch
ECO_TREE := rtl tb model tests/cases design.json
ECO_VARIANT := eco1
ECO_RESULTS := $(ECO)/results/ihp-sg13g2/$(DESIGN_top)/$(ECO_VARIANT)
ECO_START := $(RESULTS_top)/6_1_fill.odb
# the spare cells that flow/eco.tcl joins to the logic, and the one register among them
ECO_SPARES := spare_g27_sdff_0 spare_g27_invx4_0 spare_g27_inv_0 spare_g27_nand2_0 spare_g27_aoi21_0 \
  spare_g27_mux2_0 spare_g27_xor2_0 spare_g19_aoi21_0
ECO_REGISTER := spare_g27_sdff_0
FILES_eco := $(foreach list,$(FILES_top),$(ECO)/lists/$(notdir $(patsubst %/,%,$(dir $(list)))).f)
FLOW_eco = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO)/flow/top/config.mk WORK_HOME=$(ECO) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) SDC_FILE=$(REPO)/$(SDC_top) \
  FILL_CONFIG=$(REPO)/flow/fill.json

.PHONY: eco eco-src eco-synth eco-bench

# the patched copy
$(ECO)/keys/src.key: FORCE
	@mkdir -p $(ECO)/keys
	@cd $(REPO) && $(PYTHON) flow/stage_key.py --out $@ $(ECO_PATCH) scripts/eco_design flow/eco.mk \
	  $(sort $(shell cd $(REPO) && find $(ECO_TREE) -type f))

$(ECO)/design.json: $(ECO)/keys/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(REPO) && cp -r --parents $(ECO_TREE) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	mkdir -p $(ECO)/lists
	cd $(REPO) && for list in $(FILES_top); do \
	  sed 's#^#build/eco/src/#' $(ECO_SRC)/$$list > $(ECO)/lists/$$(basename $$(dirname $$list)).f || exit 1; done
	cd $(REPO) && $(PYTHON) scripts/eco_design --root build/eco/src --design $(ECO_SRC)/design.json --out $@

eco-src: $(ECO)/design.json

# the patched RTL, synthesized as the top is, for the equivalence of the ECO's netlist
$(ECO)/keys/synth.key: $(ECO)/design.json FORCE
	@cd $(REPO) && $(PYTHON) flow/stage_key.py --out $@ \
	  --text "$(TOOL_VERSIONS)" --text "$(SYNTH_DONT_USE)" --text "$(BLACKBOXES_top)" \
	  $(addprefix --list ,$(FILES_eco)) $(SDC_top) tools/synth.tcl $(SYNTH_CELL_LIB)

$(ECO)/synth/$(DESIGN_top).v: $(ECO)/keys/synth.key
	$(call synthesize,eco,$(DESIGN_top),$(FILES_eco),$(SDC_top),$(SRAMS_top),$(BLACKBOXES_top))
	cp $@ $(ECO)/synth.v

eco-synth: $(ECO)/synth/$(DESIGN_top).v

# the ECO on release 1.1's routed and filled top, then the flow's final report and GDS
$(ECO)/keys/eco.key: $(ECO_START) FORCE
	@mkdir -p $(ECO)/keys
	@cd $(REPO) && $(PYTHON) flow/stage_key.py --out $@ --text "$(TOOL_VERSIONS)" \
	  $(ECO_START) $(RESULTS_top)/6_1_fill.sdc $(RESULTS_top)/5_route.sdc flow/eco.tcl flow/fill.json flow/top/config.mk

$(ECO_RESULTS)/6_1_fill.odb: $(ECO)/keys/eco.key
	@echo "eco: $(ECO_VARIANT) on $(ECO_START)"
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START) $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS_top)/6_1_fill.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(RESULTS_top)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS_top)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(PYTHON) -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules["layers"] = {name: layer for name, layer in rules["layers"].items() if not name.startswith("TopMetal")}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=2)' flow/fill.json $(ECO)/eco_fill.json
	ECO_FILL_RULES=$(ECO)/eco_fill.json $(FLOW_eco) run RUN_SCRIPT=$(REPO)/flow/eco.tcl \
	  > $(ECO)/eco.log 2>&1 || { tail -30 $(ECO)/eco.log; exit 1; }
	grep "^eco:" $(ECO)/eco.log | grep -v "^eco: .* -> " || true
	cd $(REPO) && STAGE_ODB=$@ STAGE_DEF=$(@:.odb=.def) $(PNR) flow/def.tcl > /dev/null

$(ECO)/keys/6_report.key: $(ECO_RESULTS)/6_1_fill.odb FORCE
	@cd $(REPO) && $(PYTHON) flow/stage_key.py --out $@ --text "$(TOOL_VERSIONS)" \
	  $(ECO_RESULTS)/6_1_fill.odb $(GDS_INPUTS_top)

$(ECO)/final.gds: $(ECO)/keys/6_report.key
	@echo "eco: 6_report and GDS"
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(FLOW_eco) do-6_final.sdc do-6_report > $(ECO)/6_report.log 2>&1 || { tail -30 $(ECO)/6_report.log; exit 1; }
	$(FLOW_eco) do-gds > $(ECO)/6_gds.log 2>&1 || { tail -30 $(ECO)/6_gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $(ECO)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO)/final.v
	cp $(ECO_RESULTS)/6_final.odb $(ECO)/6_final.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO)/6_final.sdc
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO)/final.def $(ECO)/final.v $(ECO)/6_final.odb $(ECO)/6_final.sdc: $(ECO)/final.gds

eco: $(ECO)/final.gds $(ECO)/synth/$(DESIGN_top).v

# the ECO's routed netlist against the patched RTL, with scan held off
.PHONY: eco-equiv
eco-equiv: $(ECO)/equiv/passed

$(ECO)/equiv/passed: $(ECO)/final.v $(ECO)/synth/$(DESIGN_top).v $(REPO)/tools/equiv_job.py $(REPO)/tools/drop_port.py
	$(call prove_equivalence,eco,$(DESIGN_top),$(FILES_eco),$(SRAMS_top),$(ECO)/final.v,$(BLACKBOXES_top),hk_clk,scan_mode=0)
	touch $@

# the same proof against the frozen RTL, which must fail on the changed registers
.PHONY: eco-equiv-bad eco-equiv-frozen
eco-equiv-frozen: $(ECO)/final.v $(NETLIST_top)
	$(call prove_equivalence,top,$(DESIGN_top),$(FILES_top),$(SRAMS_top),$(ECO)/final.v,$(BLACKBOXES_top),hk_clk,scan_mode=0)

eco-equiv-bad:
	@if $(MAKE) --no-print-directory eco-equiv-frozen > $(ECO)/equiv_bad.log 2>&1; then \
	  tail -5 $(ECO)/equiv_bad.log; echo "eco-equiv-bad: the ECO's netlist proved equal to the frozen RTL"; exit 1; fi
	@$(call equiv_found_difference,top) || \
	  { echo "eco-equiv-bad: the proof failed, but not on a difference"; exit 1; }
	@echo "eco-equiv-bad: failed as it must"

# the patched model's self-test, and its vectors against those in the patched copy
.PHONY: eco-model
eco-model: $(ECO)/design.json
	cd $(ECO_SRC) && $(PYTHON) model/potoo_model.py selftest --vectors tests/cases/workload
	rm -rf $(ECO)/model
	cd $(ECO_SRC) && $(PYTHON) model/potoo_model.py generate --correlators $(CORRELATORS) --out $(ECO)/model/cases > /dev/null
	cd $(ECO_SRC) && $(PYTHON) model/corr_vectors.py --correlators $(CORRELATORS) --out $(ECO)/model/cases/corr > /dev/null
	for scenario in $(SCENARIOS) corr; do \
	  diff -r -I '^// generated by' $(ECO)/model/cases/$$scenario $(ECO_SRC)/tests/cases/$$scenario || \
	  { echo "eco-model: the patched tests/cases/$$scenario is not what the patched model gives"; exit 1; }; done
	@echo "eco-model: vectors of $(SCENARIOS) corr match the patched model"

# the patched bench through the sign-off command, as CI runs it
SIGNOFF_eco_bench := build/signoff_bench_eco
eco-bench: $(ECO)/design.json
	$(SIGNOFF) run signoff/potoo_rng_eco1.toml -j $(THREADS) --only lock,design,bench --out $(SIGNOFF_eco_bench)

# the patched bench on the frozen RTL must fail on the ID version, the first update of a run, a
# restart, a core reset and a threshold changed between two updates
.PHONY: eco-tests-bad
ECO_FROZEN := $(ECO)/frozen
eco-tests-bad: $(ECO)/design.json
	@rm -rf $(ECO_FROZEN); mkdir -p $(ECO_FROZEN)
	@$(PYTHON) -c 'import json, sys; frozen = json.load(open("design.json")); eco = json.load(open(sys.argv[1])); \
	  eco["files"] = frozen["files"]; \
	  eco["bench"]["plusargs"] = [plusargs + " +max_fail=200" for plusargs in eco["bench"]["plusargs"]]; json.dump(eco, open(sys.argv[2], "w"), indent=2)' \
	  $(ECO)/design.json $(ECO_FROZEN)/design.json
	@sed 's#^design = .*#design = "build/eco/frozen/design.json"#' signoff/potoo_rng_eco1.toml > $(ECO_FROZEN)/potoo_rng_frozen.toml
	@if $(SIGNOFF) run $(ECO_FROZEN)/potoo_rng_frozen.toml -j $(THREADS) --only design,bench -v \
	  --out build/signoff_eco_tests_bad > $(ECO_FROZEN)/bench.txt 2>&1; then \
	  tail -5 $(ECO_FROZEN)/bench.txt; echo "eco-tests-bad: the patched bench passed the frozen RTL"; exit 1; fi
	@status=0; for message in "ID version in bits 15:8: expected 0x2, seen 0x1" \
	  "rng_lock set by the first update of a tracking run" "rng_lock of update 3 (at LOCK_THRESH after an update below it)" \
	  "rng_lock of update 0 (first update after a core reset between loop updates)" \
	  "rng_lock of update 0 (first update after tracking was stopped and started again)" \
	  "rng_lock of update 8 (LOCK_THRESH lowered to the prompt power of the update before"; do \
	  if grep -rqF "$$message" build/signoff_eco_tests_bad; then echo "eco-tests-bad: seen: $$message"; \
	  else echo "eco-tests-bad: not seen: $$message"; status=1; fi; done; \
	  [ $$status = 0 ] || { echo "eco-tests-bad: the bench failed, but not on every new test"; exit 1; }
	@echo "eco-tests-bad: failed as it must"

# the ECO's layout and netlist with no spare cell named as used: the spare check must fail on the
# joined cells' pins, and the scan check on the register that sits on a chain
.PHONY: eco-spares-bad
eco-spares-bad: $(ECO)/final.def $(ECO)/final.v
	@mkdir -p $(ECO)/checks
	@if $(PYTHON) scripts/spare_check --def $(ECO)/final.def $(SPARE_ARGS) --radius $(call spare_radius,top) \
	  > $(ECO)/checks/spares_bad.txt; then \
	  cat $(ECO)/checks/spares_bad.txt; echo "eco-spares-bad: the spare check passed joined spares"; exit 1; fi
	@grep -q "$(ECO_REGISTER)/D is on eco_lock_prev_next, not on a tielo cell" $(ECO)/checks/spares_bad.txt || \
	  { cat $(ECO)/checks/spares_bad.txt; echo "eco-spares-bad: the spare check failed, but not on the joined register"; exit 1; }
	@if $(PYTHON) scripts/scan_check --top potoo_rng $(SCAN_LEFS) $(ECO)/final.v $(SCAN_NETLIST_corr) \
	  > $(ECO)/checks/scan_bad.txt; then \
	  tail -3 $(ECO)/checks/scan_bad.txt; echo "eco-spares-bad: the scan check passed a spare register on a chain"; exit 1; fi
	@grep "^FAIL" $(ECO)/checks/scan_bad.txt
	@grep -q "^FAIL $(ECO_REGISTER): a spare register on chain" $(ECO)/checks/scan_bad.txt || \
	  { echo "eco-spares-bad: the scan check failed, but not on the joined register"; exit 1; }
	@echo "eco-spares-bad: failed as it must"

# slack at the changed endpoints, release 1.1 against the ECO: at the top on each whole run's
# parasitics, and at the top and flat on the router's extraction with the fill and without it
.PHONY: eco-paths
ECO_PATHS := $(ECO)/paths
ECO_PATH_MODES := func shift mbist
ECO_PATH_CORNERS := slow typ fast
SIGNOFF_SPEF_slow := slow_1p08V_125C.spef
SIGNOFF_SPEF_typ := typ_1p20V_25C.spef
SIGNOFF_SPEF_fast := fast_1p32V_m40C.spef

# $(1) release 1.1 or eco, $(2) its layout, $(3) its whole run, $(4) mode, $(5) corner
define eco_path_run
	cd $(REPO) && LEVEL_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef LEVEL_LEFS="$(FILL_LEFS_top)" \
	  LEVEL_LIBS="$(call fill_libs,top,$(5))" LEVEL_NETLIST=$(3)/layout/final.v LEVEL_DESIGN=$(DESIGN_top) \
	  LEVEL_SPEF=$(3)/parasitics/$(SIGNOFF_SPEF_$(5)) LEVEL_SDC=constraints/$(DESIGN_top)_$(4).sdc \
	  LEVEL_MODE=$(4) LEVEL_CORNER=$(5) LEVEL_VARIANT=$(1) LEVEL_REPORT=$(ECO_PATHS)/$(1)_$(4)_$(5).rpt \
	  LEVEL_ENDPOINTS=eco/endpoints.txt $(PNR) scripts/level_timing.tcl > $(ECO_PATHS)/$(1)_$(4)_$(5).log 2>&1 || \
	  { tail -20 $(ECO_PATHS)/$(1)_$(4)_$(5).log; exit 1; }
endef

ECO_BEFORE := build/signoff_parasitics_top
ECO_AFTER := build/signoff_full_eco
ECO_AS_RELEASE_1_1 = TOP_OUT=$(BUILD)/top TOP_ODB=$(RESULTS_top)/6_final.odb SIGNOFF_top=$(ECO_BEFORE) \
  ENDPOINTS_top=eco/endpoints.txt
eco-paths: $(BUILD)/top/final.gds
	@[ -s $(ECO_AFTER)/report.json ] || { echo "eco-paths: run the ECO's whole sign-off first"; exit 1; }
	rm -rf $(ECO_PATHS); mkdir -p $(ECO_PATHS)
	$(SIGNOFF) run signoff/potoo_rng.toml -j $(THREADS) --only parasitics,placement --out $(ECO_BEFORE) > $(ECO_PATHS)/before.log
	$(foreach mode,$(ECO_PATH_MODES),$(foreach corner,$(ECO_PATH_CORNERS),\
	  $(call eco_path_run,release_1_1,$(BUILD)/top,$(ECO_BEFORE),$(mode),$(corner)) && \
	  $(call eco_path_run,eco,$(ECO),$(ECO_AFTER),$(mode),$(corner)) && )) true
	$(MAKE) --no-print-directory fill-timing FILL_TIMING=$(ECO_PATHS)/fill_release_1_1 THREADS=$(THREADS) \
	  $(ECO_AS_RELEASE_1_1) > $(ECO_PATHS)/fill_release_1_1.log
	$(MAKE) --no-print-directory fill-timing THREADS=$(THREADS) $(ECO_AS_TOP) > $(ECO_PATHS)/fill_eco.log
	$(MAKE) --no-print-directory flat-timing THREADS=$(THREADS) $(ECO_AS_RELEASE_1_1) > $(ECO_PATHS)/flat_release_1_1.log
	$(MAKE) --no-print-directory flat-timing THREADS=$(THREADS) $(ECO_AS_TOP) > $(ECO_PATHS)/flat_eco.log
	$(PYTHON) scripts/endpoint_table \
	  --scope "top, sign-off parasitics" $(ECO_PATHS)/release_1_1 $(ECO_PATHS)/eco \
	  --scope "top, router, without fill" $(ECO_PATHS)/fill_release_1_1/top:without $(ECO)/fill_timing/top:without \
	  --scope "top, router, with fill" $(ECO_PATHS)/fill_release_1_1/top:with $(ECO)/fill_timing/top:with \
	  --scope "flat, sign-off parasitics" $(BUILD)/top/flat/ $(ECO)/flat/ \
	  --scope "flat, router, without fill" $(ECO_PATHS)/fill_release_1_1/flat:without $(ECO)/fill_timing/flat:without \
	  --scope "flat, router, with fill" $(ECO_PATHS)/fill_release_1_1/flat:with $(ECO)/fill_timing/flat:with \
	  | tee $(ECO_PATHS)/table.txt

# a changed path below zero after the change, and a report without its endpoint lines, must fail
.PHONY: eco-paths-bad
eco-paths-bad:
	@mkdir -p $(BUILD)/checks
	@if $(PYTHON) scripts/endpoint_table --scope "negative" tests/cases/eco_paths_bad/before tests/cases/eco_paths_bad/after \
	  > $(BUILD)/checks/eco_paths_bad.txt 2>&1; then cat $(BUILD)/checks/eco_paths_bad.txt; \
	  echo "eco-paths-bad: the table passed a negative slack"; exit 1; fi
	@grep -q "^endpoint_table: negative func slow misses after the change" $(BUILD)/checks/eco_paths_bad.txt || \
	  { cat $(BUILD)/checks/eco_paths_bad.txt; echo "eco-paths-bad: the table failed, but not on the slack"; exit 1; }
	@if $(PYTHON) scripts/endpoint_table --scope "cut" tests/cases/eco_paths_bad/before:cut tests/cases/eco_paths_bad/after:cut \
	  > $(BUILD)/checks/eco_paths_cut.txt 2>&1; then cat $(BUILD)/checks/eco_paths_cut.txt; \
	  echo "eco-paths-bad: the table passed a report without its endpoints"; exit 1; fi
	@grep -q "after_shift_fast_cut.rpt has no named endpoints" $(BUILD)/checks/eco_paths_cut.txt || \
	  { cat $(BUILD)/checks/eco_paths_cut.txt; echo "eco-paths-bad: the table failed, but not on the missing lines"; exit 1; }
	@echo "eco-paths-bad: failed as it must"

# wire length of the nets that the ECO rerouted, in release 1.1's filled DEF and in the ECO's
.PHONY: eco-wire eco-wire-bad
eco-wire: $(ECO)/final.def $(RELEASE_1_1)/top/final.def
	@mkdir -p $(ECO)/checks
	@nets=$$(sed -n 's/^eco: [0-9]* nets rerouted: //p' $(ECO)/eco.log); \
	  [ -n "$$nets" ] || { echo "eco-wire: $(ECO)/eco.log names no rerouted net"; exit 1; }; \
	  $(PYTHON) scripts/net_wire --before $(RELEASE_1_1)/top/6_1_fill.def --after $(ECO_RESULTS)/6_1_fill.def $$nets \
	  > $(ECO)/checks/wire.txt; status=$$?; cat $(ECO)/checks/wire.txt; exit $$status

# a segment without points, and a net in neither file
eco-wire-bad:
	@mkdir -p $(BUILD)/checks
	@for net in n_odd "n_kept n_none"; do \
	  if $(PYTHON) scripts/net_wire --before tests/cases/eco_wire_bad/routed.def --after tests/cases/eco_wire_bad/routed.def \
	    $$net > $(BUILD)/checks/eco_wire_bad.txt 2>&1; then cat $(BUILD)/checks/eco_wire_bad.txt; \
	    echo "eco-wire-bad: the table passed $$net"; exit 1; fi; \
	  grep -qE "unparsed wiring|nets in neither DEF: n_none" $(BUILD)/checks/eco_wire_bad.txt || \
	    { cat $(BUILD)/checks/eco_wire_bad.txt; echo "eco-wire-bad: the table failed on $$net, but not as it must"; exit 1; }; \
	done
	@echo "eco-wire-bad: failed as it must"

# the ECO's hand-off views of the top against release 1.1's: the abstract, and the Liberty arcs at
# each corner (run make handoff with the ECO's top into HANDOFF first)
.PHONY: eco-compare eco-compare-bad
eco-compare: $(RELEASE_1_1)/top/final.def
	@echo "potoo_rng abstract, release 1.1 against $(HANDOFF):"
	@$(PYTHON) scripts/lef_compare $(RELEASE_1_1)/handoff/potoo_rng/potoo_rng.lef $(HANDOFF)/potoo_rng/potoo_rng.lef
	@for corner in $(HANDOFF_CORNERS); do echo "potoo_rng $$corner Liberty, release 1.1 against $(HANDOFF):"; \
	  $(PYTHON) scripts/lib_compare $(RELEASE_1_1)/handoff/potoo_rng/potoo_rng_$$corner.lib \
	    $(HANDOFF)/potoo_rng/potoo_rng_$$corner.lib || exit 1; done

# a view cut short inside a timing group
eco-compare-bad:
	@mkdir -p $(BUILD)/checks
	@if $(PYTHON) scripts/lib_compare tests/cases/eco_compare_bad/cut.lib tests/cases/eco_compare_bad/cut.lib \
	  > $(BUILD)/checks/eco_compare_bad.txt 2>&1; then cat $(BUILD)/checks/eco_compare_bad.txt; \
	  echo "eco-compare-bad: the comparison passed a view cut short"; exit 1; fi
	@grep -q "ends inside a group" $(BUILD)/checks/eco_compare_bad.txt || \
	  { cat $(BUILD)/checks/eco_compare_bad.txt; echo "eco-compare-bad: the comparison failed, but not on the cut"; exit 1; }
	@echo "eco-compare-bad: failed as it must"

# the ECO's area of group 27 and rng_lock, the rerouted nets highlighted
ECO_IMAGE_AREA := 2300 100 2650 330
# the cells with the wiring of the rerouted nets alone: the fill, the grid and the other nets would
# cover them
runs/potoo_rng_eco1_routed.png: $(ECO)/final.def
	nets=$$(sed -n 's/^eco: [0-9]* nets rerouted: //p' $(ECO)/eco.log); \
	$(PYTHON) scripts/def_only_nets $< $(ECO)/image.def $$nets && \
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1100 IMAGE_PNG=$@ IMAGE_AREA="$(ECO_IMAGE_AREA)" \
	  IMAGE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(LEFS_top)" IMAGE_DEF=$(ECO)/image.def \
	  $(IMAGE_EXE) -no_init -exit flow/image.tcl > $(ECO)/image.log 2>&1 || { tail -5 $(ECO)/image.log; exit 1; }
