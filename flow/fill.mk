.PHONY: spare-check spare-check-bad fill-timing fill-timing-bad fill-extraction

# spare groups on the routed layouts, and on the top after each of its repair steps before routing
SPARE_STAGES_top := 4_1_cts 5_1_grt
SPARE_ARGS = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --kinds flow/spare_kinds.txt
SPARE_USED ?=
spare_radius = $(shell sed -n 's/^export SPARE_RADIUS = //p' $(REPO)/flow/$(1)/config.mk)

spare-check: $(LAYOUT_corr)/final.def $(LAYOUT_top)/final.def
	@status=0; for layout in corr:$(LAYOUT_corr) top:$(LAYOUT_top); do \
	  level=$${layout%%:*}; \
	  $(PYTHON) scripts/spare_check --def $${layout#*:}/final.def $(SPARE_ARGS) \
	    --radius $$(sed -n 's/^export SPARE_RADIUS = //p' flow/$$level/config.mk) \
	    $$([ $$level = top ] && echo "$(addprefix --used ,$(SPARE_USED))") || status=1; \
	done; \
	for stage in $(SPARE_STAGES_top); do \
	  echo "spare_check: top after $$stage"; \
	  $(PYTHON) scripts/spare_check --def $(RESULTS_top)/$$stage.def $(SPARE_ARGS) --radius $(call spare_radius,top) || status=1; \
	done; exit $$status

# the partition's layout with its first ten groups taken out
spare-check-bad: $(BUILD)/corr/final.def
	@mkdir -p $(BUILD)/checks
	grep -v -E '^ *- spare_g0[0-9]_' $(BUILD)/corr/final.def > $(BUILD)/checks/spares_bad.def
	@if $(PYTHON) scripts/spare_check --def $(BUILD)/checks/spares_bad.def $(SPARE_ARGS) \
	  --radius $(call spare_radius,corr); then \
	  echo "spare-check-bad: a layout without ten groups passed"; exit 1; \
	else echo "spare-check-bad: failed as it should"; fi

# timing with the fill seen by the router's extraction, against the same layout without it, at the
# hand-off views' corners
FILL_TIMING := $(TOP_REPORTS)/fill_timing
FILL_MODES := func shift mbist
FILL_CORNERS := slow typ fast
FILL_VARIANTS := with without
FILL_LEFS_corr := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS_corr),$(SRAM_DIR)/lef/$(sram).lef)
FILL_LEFS_top := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS_top),$(SRAM_DIR)/lef/$(sram).lef) \
  $(VIEWS)/potoo_corr.lef
fill_libs = $(HANDOFF_CELLS_$(2)) $(foreach sram,$(sort $(SRAMS_corr) $(SRAMS_top)),$(SRAM_DIR)/lib/$(sram)_$(HANDOFF_SRAM_$(2)).lib) \
  $(if $(filter top,$(1)),$(VIEWS)/potoo_corr_$(2).lib)

# endpoints whose slack each run reports by name, from a file of the level's pins
ENDPOINTS_corr ?=
ENDPOINTS_top ?=

# $(1) level
define fill_level

$(FILL_TIMING)/$(1)_with.spef: $(LAYOUT_$(1))/final.gds
	@mkdir -p $(FILL_TIMING)
	cd $(REPO) && FILL_ODB=$(LAYOUT_ODB_$(1)) FILL_RC_RULES=$(HANDOFF_RC_RULES) \
	  FILL_SPEF_WITH=$(FILL_TIMING)/$(1)_with.spef FILL_SPEF_WITHOUT=$(FILL_TIMING)/$(1)_without.spef \
	  $(PNR) scripts/fill_extract.tcl > $(FILL_TIMING)/$(1)_extract.log 2>&1 || \
	  { tail -20 $(FILL_TIMING)/$(1)_extract.log; exit 1; }

$(FILL_TIMING)/$(1)_without.spef: $(FILL_TIMING)/$(1)_with.spef ;

$(FILL_TIMING)/$(1)_%_slow.spef $(FILL_TIMING)/$(1)_%_typ.spef $(FILL_TIMING)/$(1)_%_fast.spef: $(FILL_TIMING)/$(1)_%.spef
	$(PYTHON) scripts/spef_scale --factor $(HANDOFF_CAP_slow) $$< $(FILL_TIMING)/$(1)_$$*_slow.spef
	$(PYTHON) scripts/spef_scale --factor $(HANDOFF_CAP_typ) $$< $(FILL_TIMING)/$(1)_$$*_typ.spef
	$(PYTHON) scripts/spef_scale --factor $(HANDOFF_CAP_fast) $$< $(FILL_TIMING)/$(1)_$$*_fast.spef

endef

# $(1) level, $(2) mode, $(3) corner, $(4) variant
define fill_run

$(FILL_TIMING)/$(1)_$(2)_$(3)_$(4).rpt: $(FILL_TIMING)/$(1)_$(4)_$(3).spef
	@cd $(REPO) && LEVEL_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef LEVEL_LEFS="$(FILL_LEFS_$(1))" \
	  LEVEL_LIBS="$(call fill_libs,$(1),$(3))" LEVEL_NETLIST=$(LAYOUT_$(1))/final.v LEVEL_DESIGN=$(DESIGN_$(1)) \
	  LEVEL_SPEF=$$< LEVEL_SDC=constraints/$(DESIGN_$(1))_$(2).sdc LEVEL_MODE=$(2) LEVEL_CORNER=$(3) \
	  LEVEL_VARIANT=$(4) LEVEL_REPORT=$$@ LEVEL_ENDPOINTS=$(ENDPOINTS_$(1)) $(PNR) scripts/level_timing.tcl > $$(@:.rpt=.log) 2>&1 || \
	  { tail -20 $$(@:.rpt=.log); exit 1; }
	@head -1 $$@

endef

# $(1) mode, $(2) corner, $(3) variant
define fill_flat

$(FILL_TIMING)/flat_$(1)_$(2)_$(3).rpt: $(FILL_TIMING)/corr_$(3)_$(2).spef $(FILL_TIMING)/top_$(3)_$(2).spef
	@cd $(REPO) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/potoo_rng_$(1).sdc FLAT_REPORT=$$@ \
	  FLAT_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  FLAT_LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(FLAT_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" \
	  FLAT_LIBS="$(call fill_libs,flat,$(2))" \
	  FLAT_CORR_NETLIST=$(LAYOUT_corr)/final.v FLAT_TOP_NETLIST=$(LAYOUT_top)/final.v \
	  FLAT_CORR_SPEF=$(FILL_TIMING)/corr_$(3)_$(2).spef FLAT_TOP_SPEF=$(FILL_TIMING)/top_$(3)_$(2).spef \
	  FLAT_ENDPOINTS=$(ENDPOINTS_top) $(PNR) scripts/flat_timing.tcl > $$(@:.rpt=.log) 2>&1; \
	  grep -E "^flat" $$(@:.rpt=.log) | sed 's/^/$(3) fill: /'; test -s $$@

endef

$(foreach level,corr top,$(eval $(call fill_level,$(level))))
$(foreach level,corr top,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(foreach variant,$(FILL_VARIANTS),\
  $(eval $(call fill_run,$(level),$(mode),$(corner),$(variant)))))))
$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(foreach variant,$(FILL_VARIANTS),\
  $(eval $(call fill_flat,$(mode),$(corner),$(variant))))))

FILL_REPORTS := $(foreach level,corr top,$(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),\
  $(foreach variant,$(FILL_VARIANTS),$(FILL_TIMING)/$(level)_$(mode)_$(corner)_$(variant).rpt)))) \
  $(foreach mode,$(FILL_MODES),$(foreach corner,$(FILL_CORNERS),$(foreach variant,$(FILL_VARIANTS),\
  $(FILL_TIMING)/flat_$(mode)_$(corner)_$(variant).rpt)))

fill-timing: $(FILL_REPORTS)
	@$(PYTHON) scripts/fill_timing_summary --sram-margin 0.4 $(FILL_REPORTS) > $(FILL_TIMING)/summary.txt; \
	  status=$$?; cat $(FILL_TIMING)/summary.txt; exit $$status

# reports with a hold miss after fill
fill-timing-bad:
	@if $(PYTHON) scripts/fill_timing_summary --sram-margin 0.4 tests/cases/fill_timing_bad/*.rpt; then \
	  echo "fill-timing-bad: a hold miss passed"; exit 1; \
	else echo "fill-timing-bad: failed as it should"; fi

# whether each extraction counts the fill: the sign-off command's OpenRCX on its own database of each
# level, and the router's on the flow's, each with the fill and without it
OPENROAD ?= openroad
.PHONY: fill-extraction-corr fill-extraction-top
fill-extraction: fill-extraction-corr fill-extraction-top

# $(1) level
define fill_extraction
fill-extraction-$(1): $(FILL_TIMING)/$(1)_with.spef
	@test -s $(SIGNOFF_$(1))/layout/final.odb || { echo "fill-extraction: run the whole sign-off of $(DESIGN_$(1)) first"; exit 1; }
	cd $(REPO) && FILL_ODB=$(SIGNOFF_$(1))/layout/final.odb FILL_RC_RULES=$(HANDOFF_RC_RULES) \
	  FILL_SPEF_WITH=$(FILL_TIMING)/rcx_$(1)_with.spef FILL_SPEF_WITHOUT=$(FILL_TIMING)/rcx_$(1)_without.spef \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/fill_extract.tcl > $(FILL_TIMING)/rcx_$(1).log 2>&1 || \
	  { tail -20 $(FILL_TIMING)/rcx_$(1).log; exit 1; }
	@{ echo "$(DESIGN_$(1)): sign-off extraction (OpenRCX), without fill against with fill"; grep "^fill extract" $(FILL_TIMING)/rcx_$(1).log; \
	  $(PYTHON) scripts/spef_compare $(FILL_TIMING)/rcx_$(1)_without.spef $(FILL_TIMING)/rcx_$(1)_with.spef; \
	  echo; echo "$(DESIGN_$(1)): router extraction, without fill against with fill"; grep "^fill extract" $(FILL_TIMING)/$(1)_extract.log; \
	  $(PYTHON) scripts/spef_compare $(FILL_TIMING)/$(1)_without.spef $(FILL_TIMING)/$(1)_with.spef; } \
	  > $(FILL_TIMING)/extraction_$(1).txt; status=$$$$?; cat $(FILL_TIMING)/extraction_$(1).txt; exit $$$$status
endef
$(foreach level,corr top,$(eval $(call fill_extraction,$(level))))

# the spare groups of both routed layouts, with the radius that the spread rule holds
.PHONY: spare-map
SRAM_LEFS = $(foreach sram,$(SRAMS_corr) $(SRAMS_top),--lef $(SRAM_DIR)/lef/$(sram).lef)
spare-map: $(BUILD)/corr/final.def $(BUILD)/top/final.def
	$(PYTHON) scripts/spare_map --def $(BUILD)/corr/final.def $(SRAM_LEFS) --radius $(call spare_radius,corr) \
	  --width 700 --out runs/potoo_corr_spares.svg
	$(PYTHON) scripts/spare_map --def $(BUILD)/top/final.def $(SRAM_LEFS) --lef $(VIEWS)/potoo_corr.lef \
	  --radius $(call spare_radius,top) --width 1400 --out runs/potoo_rng_spares.svg

# the hand-off abstracts against release 1.0's: size, pins and their data, obstructions
.PHONY: compare-1-0
compare-1-0: $(RELEASE_1_0)/top/final.def
	@for design in potoo_corr potoo_rng; do echo "$$design, release 1.0 against this build:"; \
	  $(PYTHON) scripts/lef_compare $(RELEASE_1_0)/handoff/$$design/$$design.lef $(HANDOFF)/$$design/$$design.lef || exit 1; \
	done
