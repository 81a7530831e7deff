.PHONY: handoff handoff-inputs handoff-bad pin-tables clock-tree clock-tree-bad cell-plan cell-plan-bad

# the named run whose layouts stand in build/, for the manifest and the pin tables
HANDOFF_RUN ?= unnamed
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_corr := $(HANDOFF)/potoo_corr
HANDOFF_top := $(HANDOFF)/potoo_rng
HANDOFF_COMMIT = $(shell cd $(REPO) && git describe --always --dirty)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist

# corners as sign-off takes them: the kit's nominal rules, capacitance scaled at slow and fast
HANDOFF_RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_CAP_slow := 1.12
HANDOFF_CAP_typ := 1.0
HANDOFF_CAP_fast := 0.88
HANDOFF_CELLS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELLS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_CELLS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_slow := slow_1p08V_125C
HANDOFF_SRAM_typ := typ_1p20V_25C
HANDOFF_SRAM_fast := fast_1p32V_m55C

# $(1) level, $(2) corner; the top times its partitions by the partition's hand-off views
handoff_libs = $(HANDOFF_CELLS_$(2)) $(foreach sram,$(SRAMS_$(1)),$(SRAM_DIR)/lib/$(sram)_$(HANDOFF_SRAM_$(2)).lib) \
  $(if $(filter top,$(1)),$(HANDOFF_corr)/potoo_corr_$(2).lib)

# every view of a level
handoff_views = $(2).gds $(2).lef $(2).v $(2).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc)

# the layouts are taken as they stand, so none of them is a prerequisite that the flow would remake
HANDOFF_INPUTS := $(LAYOUT_corr)/final.gds $(LAYOUT_top)/final.gds $(LAYOUT_ODB_corr) $(LAYOUT_ODB_top) \
  $(VIEWS)/potoo_corr.lef $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/potoo_corr_$(corner).lib $(VIEWS)/potoo_corr_$(corner).spef)

handoff-inputs:
	@status=0; for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing or empty"; status=1; }; done; \
	[ $$status = 0 ] || { echo "handoff: no views made"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_corr) $(HANDOFF_top)

# $(1) file made, $(2) step, $(3) source
made = printf '%s\t%s\n' "$(2)" "$(patsubst $(REPO)/%,%,$(3))" > $(HANDOFF_WORK)/$(notdir $(1)).from

# $(1) log, $(2) settings, $(3) script
define handoff_session
	cd $(REPO) && $(2) $(PNR) $(3) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

# $(1) level, $(2) design
define handoff_level

$(HANDOFF_$(1))/$(2).gds: handoff-inputs
	cp $(LAYOUT_$(1))/final.gds $$@
	@$$(call made,$$@,merged GDS of the final stage,$(LAYOUT_$(1))/final.gds)

$(HANDOFF_$(1))/$(2).v: handoff-inputs
	$$(call handoff_session,$(2)_layout,HANDOFF_ODB=$(LAYOUT_ODB_$(1)) HANDOFF_NETLIST=$$@ \
	  HANDOFF_PG_NETLIST=$(HANDOFF_$(1))/$(2).pg.v HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) \
	  $(if $(filter top,$(1)),HANDOFF_LEF=$(HANDOFF_top)/potoo_rng.lef HANDOFF_SPEF=$(HANDOFF_WORK)/potoo_rng_nominal.spef),flow/handoff_layout.tcl)
	@$$(call made,$$@,write_verilog without fill cells,$(LAYOUT_ODB_$(1)))
	@$$(call made,$(HANDOFF_$(1))/$(2).pg.v,write_verilog -include_pwr_gnd without fill cells,$(LAYOUT_ODB_$(1)))
	@$(if $(filter top,$(1)),$$(call made,$(HANDOFF_top)/potoo_rng.lef,write_abstract_lef -bloat_occupied_layers,$(LAYOUT_ODB_top)))

$(HANDOFF_$(1))/$(2).pg.v: $(HANDOFF_$(1))/$(2).v ;

$(HANDOFF_$(1))/$(2)_%.sdc: handoff-inputs $(if $(filter top,$(1)),$(HANDOFF_corr)/potoo_corr_slow.lib)
	$$(call handoff_session,$(2)_$$*_sdc,HANDOFF_ODB=$(LAYOUT_ODB_$(1)) \
	  HANDOFF_LIBS="$$(call handoff_libs,$(1),slow)" HANDOFF_SDC=constraints/$(2)_$$*.sdc HANDOFF_SDC_OUT=$$@,flow/handoff_timing.tcl)
	@if grep -n "^ *source\b" $$@; then echo "handoff: $$@ still sources a file"; exit 1; fi
	@$$(call made,$$@,write_sdc after reading constraints/$(2)_$$*.sdc,$(LAYOUT_ODB_$(1)))

endef

$(eval $(call handoff_level,corr,potoo_corr))
$(eval $(call handoff_level,top,potoo_rng))

# the partition's abstract, Liberty and parasitics are those of its views
$(HANDOFF_corr)/potoo_corr.lef: handoff-inputs
	cp $(VIEWS)/potoo_corr.lef $@
	@$(call made,$@,partition views,$(VIEWS)/potoo_corr.lef)

$(HANDOFF_corr)/potoo_corr_%.lib: handoff-inputs
	cp $(VIEWS)/potoo_corr_$*.lib $@
	@$(call made,$@,partition views,$(VIEWS)/potoo_corr_$*.lib)

$(HANDOFF_corr)/potoo_corr_%.spef: handoff-inputs
	cp $(VIEWS)/potoo_corr_$*.spef $@
	@$(call made,$@,partition views,$(VIEWS)/potoo_corr_$*.spef)

# the top's abstract and nominal parasitics come with its netlists
$(HANDOFF_top)/potoo_rng.lef $(HANDOFF_WORK)/potoo_rng_nominal.spef: $(HANDOFF_top)/potoo_rng.v ;

# the router does not scale extracted capacitance, so the nominal file is scaled for each corner
$(HANDOFF_top)/potoo_rng_%.spef: $(HANDOFF_WORK)/potoo_rng_nominal.spef
	$(PYTHON) scripts/spef_scale --factor $(HANDOFF_CAP_$*) $< $@
	@$(call made,$@,extraction with $(notdir $(HANDOFF_RC_RULES)) and capacitance x$(HANDOFF_CAP_$*),$(LAYOUT_ODB_top))

# the slow library's driving cell would count into every arc of every corner's view
$(HANDOFF_WORK)/potoo_rng_views.sdc: handoff-inputs
	sed '/set_driving_cell/d' $(SDC_top) > $@

$(HANDOFF_top)/potoo_rng_%.lib: $(HANDOFF_top)/potoo_rng_%.spef $(HANDOFF_WORK)/potoo_rng_views.sdc $(HANDOFF_corr)/potoo_corr_%.lib
	$(call handoff_session,potoo_rng_$*_lib,HANDOFF_ODB=$(LAYOUT_ODB_top) HANDOFF_LIBS="$(call handoff_libs,top,$*)" \
	  HANDOFF_SDC=$(HANDOFF_WORK)/potoo_rng_views.sdc HANDOFF_SPEF=$< HANDOFF_LIB_OUT=$@ HANDOFF_LIB_NAME=potoo_rng_$*,flow/handoff_timing.tcl)
	@$(call made,$@,write_timing_model with potoo_rng_$*.spef and potoo_corr_$*.lib,$(LAYOUT_ODB_top))

HANDOFF_FILES_corr := $(addprefix $(HANDOFF_corr)/,$(call handoff_views,corr,potoo_corr))
HANDOFF_FILES_top := $(addprefix $(HANDOFF_top)/,$(call handoff_views,top,potoo_rng))

# $(1) level, $(2) design
define handoff_manifest
	$(PYTHON) scripts/handoff_manifest --folder $(HANDOFF_$(1)) --origins $(HANDOFF_WORK) --run "$(HANDOFF_RUN)" \
	  --commit $(HANDOFF_COMMIT) --out $(HANDOFF_$(1))/manifest.txt $(call handoff_views,$(1),$(2))
endef

# the top's three timing views against each other, as check-views holds the partition's
handoff: $(HANDOFF_FILES_corr) $(HANDOFF_FILES_top)
	@status=0; \
	$(call handoff_manifest,corr,potoo_corr) || status=1; \
	$(call handoff_manifest,top,potoo_rng) || status=1; \
	$(PYTHON) scripts/view_check $(call view_args,$(HANDOFF_top)/potoo_rng_) || status=1; \
	exit $$status

# every input but the partition's parasitics, which must stop the hand-off before any view is made
HANDOFF_BAD := $(BUILD)/handoff_bad
handoff-bad:
	@rm -rf $(HANDOFF_BAD)
	@for file in $(filter-out %.spef,$(HANDOFF_INPUTS)); do \
	  link=$(HANDOFF_BAD)/$${file#$(BUILD)/}; mkdir -p $$(dirname $$link); ln -s $$file $$link; done
	@if $(MAKE) --no-print-directory handoff-inputs BUILD=$(HANDOFF_BAD) HANDOFF=$(HANDOFF_BAD)/handoff \
	  TOP_OUT=$(patsubst $(BUILD)/%,$(HANDOFF_BAD)/%,$(TOP_OUT)) TOP_ODB=$(patsubst $(BUILD)/%,$(HANDOFF_BAD)/%,$(TOP_ODB)) \
	  > $(HANDOFF_BAD)/inputs.txt 2>&1; then \
	  cat $(HANDOFF_BAD)/inputs.txt; echo "handoff-bad: the hand-off took a partition without parasitics"; exit 1; fi; \
	cat $(HANDOFF_BAD)/inputs.txt; grep -q "potoo_corr_slow.spef is missing" $(HANDOFF_BAD)/inputs.txt || \
	  { echo "handoff-bad: the hand-off failed, but not on the missing parasitics"; exit 1; }; \
	if grep "missing" $(HANDOFF_BAD)/inputs.txt | grep -vq "\.spef is missing"; then \
	  echo "handoff-bad: the hand-off named as missing an input that the bad case holds"; exit 1; fi
	@mkdir -p $(HANDOFF_BAD)/views
	@echo "VERSION 5.8 ;" > $(HANDOFF_BAD)/views/potoo_corr.lef
	@: > $(HANDOFF_BAD)/views/potoo_corr.gds
	@printf 'made\tnothing\n' | tee $(HANDOFF_BAD)/potoo_corr.lef.from > $(HANDOFF_BAD)/potoo_corr.gds.from
	@if $(PYTHON) scripts/handoff_manifest --folder $(HANDOFF_BAD)/views --origins $(HANDOFF_BAD) --run bad --commit none \
	  --out $(HANDOFF_BAD)/views/manifest.txt potoo_corr.gds potoo_corr.lef > $(HANDOFF_BAD)/manifest.txt; then \
	  cat $(HANDOFF_BAD)/manifest.txt; echo "handoff-bad: the manifest took an empty GDS"; exit 1; fi; \
	cat $(HANDOFF_BAD)/manifest.txt; grep -q "potoo_corr.gds: empty" $(HANDOFF_BAD)/manifest.txt || \
	  { echo "handoff-bad: the manifest failed, but not on the empty GDS"; exit 1; }; \
	echo "handoff-bad: failed as it must"

# pin tables of both levels, committed under doc/
PIN_DEFS := $(patsubst $(REPO)/%,%,$(BUILD))
pin-tables:
	cd $(REPO) && $(PYTHON) scripts/pin_table --def $(PIN_DEFS)/top/final.def --layouts "$(HANDOFF_RUN)" --out doc/pins_potoo_rng.rst
	cd $(REPO) && $(PYTHON) scripts/pin_table --def $(PIN_DEFS)/corr/final.def --layouts "$(HANDOFF_RUN)" --out doc/pins_potoo_corr.rst

# a pin without a position
.PHONY: pin-tables-bad
pin-tables-bad:
	@mkdir -p $(BUILD)/checks
	@if $(PYTHON) scripts/pin_table --def tests/cases/pin_table_bad/unplaced_pin.def --layouts bad \
	  --out $(BUILD)/checks/pins_bad.rst > $(BUILD)/checks/pins_bad.txt 2>&1; then cat $(BUILD)/checks/pins_bad.txt; \
	  echo "pin-tables-bad: the table took an unplaced pin"; exit 1; fi; \
	cat $(BUILD)/checks/pins_bad.txt; grep -q "rst_n is not placed" $(BUILD)/checks/pins_bad.txt || \
	  { echo "pin-tables-bad: the table failed, but not on the unplaced pin"; exit 1; }; \
	echo "pin-tables-bad: failed as it must"

# insertion delay and skew across both levels, from the same netlists and parasitics as flat timing
CLOCK_CORNERS := slow typ fast
CLOCK_REPORTS ?= $(TOP_OUT)/clock_tree
CLOCK_GATE_CELLS ?= $(shell sed -n 's/^export CLOCK_GATE_CELLS = //p' $(REPO)/flow/corr/config.mk)
FLAT_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(FLAT_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
FLAT_SPEF_typ := typ_1p20V_25C.spef

# $(1) corner, $(2) SDC, $(3) report
define clock_tree
	@mkdir -p $(dir $(3))
	@cd $(REPO) && FLAT_MODE=func FLAT_CORNER=$(1) FLAT_SDC=$(2) CLOCK_REPORT=$(3) CLOCK_NAMES="clk hk_clk" \
	  CLOCK_GATE_CELLS="$(CLOCK_GATE_CELLS)" \
	  FLAT_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  FLAT_LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(FLAT_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)" \
	  FLAT_LIBS="$(FLAT_LIB_$(1))" \
	  FLAT_CORR_NETLIST=$(SIGNOFF_corr)/layout/final.v FLAT_TOP_NETLIST=$(SIGNOFF_top)/layout/final.v \
	  FLAT_CORR_SPEF=$(SIGNOFF_corr)/parasitics/$(FLAT_SPEF_$(1)) FLAT_TOP_SPEF=$(SIGNOFF_top)/parasitics/$(FLAT_SPEF_$(1)) \
	  $(PNR) scripts/clock_tree.tcl > $(3:.txt=.log) 2>&1 || \
	  { grep -E "^clock tree|Error" $(3:.txt=.log); exit 1; }
endef

$(CLOCK_REPORTS)/%.txt: FORCE
	$(call clock_tree,$*,constraints/potoo_rng_func.sdc,$@)

clock-tree: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORTS)/$(corner).txt)
	@cat $^

# the same measurement on a reference's sign-off runs, beside this build's
CLOCK_REFERENCE_corr ?=
CLOCK_REFERENCE_top ?=

.PHONY: clock-tree-compare
clock-tree-compare: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORTS)/$(corner).txt)
	@[ -n "$(CLOCK_REFERENCE_corr)" ] && [ -n "$(CLOCK_REFERENCE_top)" ] || \
	  { echo "clock-tree-compare: CLOCK_REFERENCE_corr and CLOCK_REFERENCE_top name the reference's sign-off runs"; exit 1; }
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORTS)/reference/$(corner).txt) \
	  SIGNOFF_corr=$(CLOCK_REFERENCE_corr) SIGNOFF_top=$(CLOCK_REFERENCE_top) CLOCK_REPORTS=$(CLOCK_REPORTS)/reference > /dev/null
	@$(PYTHON) scripts/clock_tree_compare \
	  $(foreach corner,$(CLOCK_CORNERS),--corner $(corner) $(CLOCK_REPORTS)/reference/$(corner).txt $(CLOCK_REPORTS)/$(corner).txt)

# hk_clk as a virtual clock, which reaches no register
clock-tree-bad:
	@if $(MAKE) --no-print-directory THREADS=$(THREADS) clock-tree-virtual SIGNOFF_corr=$(SIGNOFF_corr) SIGNOFF_top=$(SIGNOFF_top) \
	    CLOCK_REPORTS=$(CLOCK_REPORTS) > $(CLOCK_REPORTS)/bad.txt 2>&1; then \
	  cat $(CLOCK_REPORTS)/bad.txt; echo "clock-tree-bad: the measurement passed a clock without registers"; exit 1; fi; \
	grep "^clock tree" $(CLOCK_REPORTS)/bad.txt; grep -q "no register of hk_clk" $(CLOCK_REPORTS)/bad.txt || \
	  { echo "clock-tree-bad: the measurement failed, but not on the missing registers"; exit 1; }; \
	echo "clock-tree-bad: failed as it must"

# each partition copy's clk registers against the top's own, judged at slow and fast
CLOCK_BALANCE_LIMIT ?= 0.1
CLOCK_BALANCE_CORNERS := slow fast

.PHONY: clock-balance clock-balance-bad
clock-balance: $(foreach corner,$(CLOCK_BALANCE_CORNERS),$(CLOCK_REPORTS)/$(corner).txt)
	@$(PYTHON) scripts/clock_tree_compare --balance $(CLOCK_BALANCE_LIMIT) \
	  $(foreach corner,$(CLOCK_BALANCE_CORNERS),--report $(corner) $(CLOCK_REPORTS)/$(corner).txt)

# release 2.2, whose partitions' registers lead the top's by about 0.27 ns at slow
CLOCK_BAD_corr ?= $(RELEASE_2_2_SIGNOFF_corr)
CLOCK_BAD_top ?= $(RELEASE_2_2_SIGNOFF_top)

clock-balance-bad:
	@mkdir -p $(CLOCK_REPORTS)
	@if $(MAKE) --no-print-directory THREADS=$(THREADS) clock-balance SIGNOFF_corr=$(CLOCK_BAD_corr) SIGNOFF_top=$(CLOCK_BAD_top) \
	    CLOCK_REPORTS=$(CLOCK_REPORTS)/balance_bad > $(CLOCK_REPORTS)/balance_bad.txt 2>&1; then \
	  cat $(CLOCK_REPORTS)/balance_bad.txt; echo "clock-balance-bad: the check passed release 2.2's partitions"; exit 1; fi; \
	cat $(CLOCK_REPORTS)/balance_bad.txt; \
	grep -q "^clock balance: [0-9]* partition means .* differ from the top's registers" $(CLOCK_REPORTS)/balance_bad.txt || \
	  { echo "clock-balance-bad: the check failed, but not on the partitions' balance"; exit 1; }; \
	echo "clock-balance-bad: failed as it must"

# clock gates of a cell that the design does not use, so that no gate is found
.PHONY: clock-tree-gates-bad
clock-tree-gates-bad:
	@mkdir -p $(CLOCK_REPORTS)
	@if $(MAKE) --no-print-directory THREADS=$(THREADS) $(CLOCK_REPORTS)/gates_bad/slow.txt CLOCK_REPORTS=$(CLOCK_REPORTS)/gates_bad \
	    SIGNOFF_corr=$(SIGNOFF_corr) SIGNOFF_top=$(SIGNOFF_top) \
	    CLOCK_GATE_CELLS="$$(cat tests/cases/clock_tree_bad/gate_cells.txt)" > $(CLOCK_REPORTS)/gates_bad.txt 2>&1; then \
	  cat $(CLOCK_REPORTS)/gates_bad.txt; echo "clock-tree-gates-bad: the measurement passed a design without its gates"; exit 1; fi; \
	grep "^clock tree" $(CLOCK_REPORTS)/gates_bad.txt; grep -q "no register of a clock gate" $(CLOCK_REPORTS)/gates_bad.txt || \
	  { echo "clock-tree-gates-bad: the measurement failed, but not on the missing gates"; exit 1; }; \
	echo "clock-tree-gates-bad: failed as it must"

.PHONY: clock-tree-virtual
clock-tree-virtual:
	$(call clock_tree,slow,tests/cases/clock_tree_bad/virtual.sdc,$(CLOCK_REPORTS)/virtual.txt)

# placed cells of both levels against the requirements' estimate
CELL_ESTIMATES := --partition-estimate 16000 --top-estimate 14000 --total-estimate 78000

cell-plan:
	$(PYTHON) scripts/cell_plan --partition $(LAYOUT_corr)/final.def --top $(LAYOUT_top)/final.def $(CELL_ESTIMATES)

# a top whose cells are all unplaced
cell-plan-bad:
	@mkdir -p $(BUILD)/checks
	@if $(PYTHON) scripts/cell_plan --partition tests/cases/cell_plan_bad/partition.def --top tests/cases/cell_plan_bad/unplaced.def \
	  $(CELL_ESTIMATES) > $(BUILD)/checks/cell_plan_bad.txt 2>&1; then cat $(BUILD)/checks/cell_plan_bad.txt; \
	  echo "cell-plan-bad: the report took a top without placed cells"; exit 1; fi; \
	cat $(BUILD)/checks/cell_plan_bad.txt; grep -q "no placed cell" $(BUILD)/checks/cell_plan_bad.txt || \
	  { echo "cell-plan-bad: the report failed, but not on the placement"; exit 1; }; \
	echo "cell-plan-bad: failed as it must"

# lead of every SRAM clock over its wrapper registers, hold at every macro input, and each port's BIST
# clock pin against its functional one, from one stage of each level: 5_1_grt by its global routes
# (LEAD_STAGE=grt), 6_final by the flow's extraction (route), or 6_final by the parasitics of a sign-off
# run (signoff)
LEAD_STAGE ?= grt
LEAD_LEVELS ?= corr top
LEAD_RUNS := func:slow func:fast shift:fast mbist:fast
LEAD_REPORTS ?= $(BUILD)/macro_lead/$(LEAD_STAGE)
LEAD_RESULTS_corr ?= $(RESULTS_corr)
LEAD_RESULTS_top ?= $(RESULTS_top)
LEAD_VIEWS ?= $(VIEWS)
LEAD_CONSTRAINTS ?= constraints
LEAD_SIGNOFF_corr ?= build/signoff_timing_corr
LEAD_SIGNOFF_top ?= build/signoff_timing_top
lead_odb_grt = $(LEAD_RESULTS_$(1))/5_1_grt.odb
lead_odb_route = $(LEAD_RESULTS_$(1))/6_final.odb
lead_odb_signoff = $(LEAD_RESULTS_$(1))/6_final.odb
lead_spef_route = $(LEAD_RESULTS_$(1))/6_final.spef
lead_spef_signoff = $(LEAD_SIGNOFF_$(1))/parasitics/$(FLAT_SPEF_$(2))
LEAD_PARASITICS_grt := global route
LEAD_PARASITICS_route := the flow's extraction
LEAD_PARASITICS_signoff := the sign-off run's extraction

# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) report
define macro_lead
	@mkdir -p $(dir $(5))
	@cd $(REPO) && LEAD_ODB=$(call lead_odb_$(LEAD_STAGE),$(1)) LEAD_SPEF=$(call lead_spef_$(LEAD_STAGE),$(1),$(3)) \
	  LEAD_LIBS="$(HANDOFF_CELLS_$(3)) $(foreach sram,$(SRAMS_$(1)),$(SRAM_DIR)/lib/$(sram)_$(HANDOFF_SRAM_$(3)).lib) \
	    $(if $(filter top,$(1)),$(LEAD_VIEWS)/potoo_corr_$(3).lib)" \
	  LEAD_PARASITICS="$(LEAD_PARASITICS_$(LEAD_STAGE))" LEAD_SDC=$(4) LEAD_MODE=$(2) LEAD_CORNER=$(3) \
	  LEAD_RC=$(PLATFORM_DIR)/setRC.tcl LEAD_REPORT=$(5) \
	  $(PNR) scripts/macro_lead.tcl > $(5:.txt=.log) 2>&1 || \
	  { grep -E "^macro lead|Error" $(5:.txt=.log); exit 1; }
endef

lead_report = $(LEAD_REPORTS)/$(1)_$(subst :,_,$(2)).txt
$(foreach level,corr top,$(foreach run,$(LEAD_RUNS),$(eval \
$(call lead_report,$(level),$(run)): FORCE ; \
  $$(call macro_lead,$(level),$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$$(LEAD_CONSTRAINTS)/$(DESIGN_$(level))_$(word 1,$(subst :, ,$(run))).sdc,$$@))))

# The macro reads on its BIST clock pin in mbist, while the kit's Liberty times DOUT from the functional
# pin alone, so a BIST pin that arrives later shortens the MBIST read by that much, unseen.
LEAD_BIST_LIMIT ?= 0.020

.PHONY: macro-lead macro-lead-bad
macro-lead: $(foreach level,$(LEAD_LEVELS),$(foreach run,$(LEAD_RUNS),$(call lead_report,$(level),$(run))))
	@$(PYTHON) scripts/macro_lead_table --bist-limit $(LEAD_BIST_LIMIT) $^

# a mode whose hold uncertainty no macro input meets
macro-lead-bad:
	@mkdir -p $(LEAD_REPORTS)
	@if $(MAKE) --no-print-directory macro-lead-uncertain > $(LEAD_REPORTS)/bad.txt 2>&1; then \
	  cat $(LEAD_REPORTS)/bad.txt; echo "macro-lead-bad: the report passed a hold miss at every macro input"; exit 1; fi; \
	grep "^macro lead" $(LEAD_REPORTS)/bad.txt | head -3; grep -q "^macro lead: hold at .* is -" $(LEAD_REPORTS)/bad.txt || \
	  { echo "macro-lead-bad: the report failed, but not on hold"; exit 1; }; \
	echo "macro-lead-bad: failed as it must"

.PHONY: macro-lead-uncertain
macro-lead-uncertain:
	$(call macro_lead,corr,func,fast,tests/cases/macro_lead_bad/uncertain.sdc,$(LEAD_REPORTS)/uncertain.txt)

# release 2.2's top, whose BIST clock pins stay on the register tree: the check must fail on the lag of
# each named pin, in every run, and on nothing else
LEAD_BAD_RESULTS_top ?= $(BUILD)/release_2_2/src/build/top/results/ihp-sg13g2/potoo_rng/base
LEAD_BAD_VIEWS ?= $(BUILD)/release_2_2/src/build/corr/views
LEAD_BAD_PINS := u_code_table.u_table.u_macro/A_BIST_CLK u_smp_buffer.u_buf0.u_macro/A_BIST_CLK \
  u_smp_buffer.u_buf1.u_macro/A_BIST_CLK
LEAD_BAD := $(LEAD_REPORTS)/bist_bad

.PHONY: macro-lead-bist-bad macro-lead-table-bad
macro-lead-bist-bad:
	@[ -s $(LEAD_BAD_RESULTS_top)/$(notdir $(call lead_odb_$(LEAD_STAGE),top)) ] && [ -s $(LEAD_BAD_VIEWS)/potoo_corr_slow.lib ] || \
	  { echo "macro-lead-bist-bad: no release 2.2 top in $(LEAD_BAD_RESULTS_top) or views in $(LEAD_BAD_VIEWS)"; exit 1; }
	@rm -rf $(LEAD_BAD); mkdir -p $(LEAD_BAD)
	@if $(MAKE) --no-print-directory macro-lead LEAD_LEVELS=top LEAD_STAGE=$(LEAD_STAGE) LEAD_RESULTS_top=$(LEAD_BAD_RESULTS_top) \
	    LEAD_VIEWS=$(LEAD_BAD_VIEWS) LEAD_SIGNOFF_top=$(LEAD_SIGNOFF_top) LEAD_CONSTRAINTS=$(LEAD_CONSTRAINTS) \
	    LEAD_BIST_LIMIT=$(LEAD_BIST_LIMIT) LEAD_REPORTS=$(LEAD_BAD) THREADS=$(THREADS) > $(LEAD_BAD)/table.txt 2>&1; then \
	  cat $(LEAD_BAD)/table.txt; echo "macro-lead-bist-bad: the check passed BIST clock pins on the register tree"; exit 1; fi; \
	sed -n '/^BIST clock pin/,/^$$/p' $(LEAD_BAD)/table.txt; grep "^FAIL\|^macro lead" $(LEAD_BAD)/table.txt; \
	runs=$$(ls $(LEAD_BAD)/top_*.txt | wc -l); status=0; \
	for pin in $(LEAD_BAD_PINS); do \
	  count=$$(grep -c "^FAIL: top $$pin arrives +[0-9.]* ns from A_CLK in " $(LEAD_BAD)/table.txt); \
	  [ "$$count" = "$$runs" ] || { echo "macro-lead-bist-bad: $$pin failed in $$count of $$runs runs"; status=1; }; done; \
	others=$$(grep "^FAIL\|^macro lead:" $(LEAD_BAD)/table.txt | grep -v $(foreach pin,$(LEAD_BAD_PINS),-e $(pin)) | wc -l); \
	[ "$$runs" = $(words $(LEAD_RUNS)) ] && [ "$$others" = 0 ] && \
	  grep -q "^macro lead table: $$(( $$runs * $(words $(LEAD_BAD_PINS)) )) BIST clock pins over" $(LEAD_BAD)/table.txt || \
	  { echo "macro-lead-bist-bad: the check failed, but not on the BIST lag of the named pins alone"; status=1; }; \
	[ $$status = 0 ] && echo "macro-lead-bist-bad: failed as it must, on $(words $(LEAD_BAD_PINS)) BIST clock pins in $$runs runs"; \
	exit $$status

# reports of a partition whose segment store's B_BIST_CLK arrives 30 ps after B_CLK at the fast corner,
# and whose bank 1 BIST pin arrives 15 ps late at the slow one, within the limit
macro-lead-table-bad:
	@mkdir -p $(BUILD)/checks
	@if $(PYTHON) scripts/macro_lead_table --bist-limit $(LEAD_BIST_LIMIT) tests/cases/macro_lead_bist_bad/corr_func_slow.txt \
	    tests/cases/macro_lead_bist_bad/corr_func_fast.txt > $(BUILD)/checks/macro_lead_table_bad.txt 2>&1; then \
	  cat $(BUILD)/checks/macro_lead_table_bad.txt; echo "macro-lead-table-bad: the table passed a BIST pin 30 ps late"; exit 1; fi; \
	grep "^FAIL\|^macro lead" $(BUILD)/checks/macro_lead_table_bad.txt; \
	[ "$$(grep -c "^FAIL" $(BUILD)/checks/macro_lead_table_bad.txt)" = 1 ] && \
	  grep -q "^FAIL: corr u_seg.u_macro/B_BIST_CLK arrives +0.030 ns from B_CLK in func at fast" $(BUILD)/checks/macro_lead_table_bad.txt || \
	  { echo "macro-lead-table-bad: the table failed, but not on the late B_BIST_CLK alone"; exit 1; }; \
	echo "macro-lead-table-bad: failed as it must"

# MBIST read setup of every SRAM port at the slow corner, less the lag of its BIST clock pin; the lag from a
# clock-tree report (make clock-tree) or a macro lead report at slow, the slack from make sram-slack
ERRATA_CLOCKS_corr ?= $(CLOCK_REPORTS)/slow.txt
ERRATA_CLOCKS_top ?= $(CLOCK_REPORTS)/slow.txt
ERRATA_SLACK_corr ?= $(SCAN)/sram/corr.tsv
ERRATA_SLACK_top ?= $(SCAN)/sram/top.tsv
ERRATA_RELEASE ?= $(HANDOFF_COMMIT)

.PHONY: mbist-errata mbist-errata-bad sram-slack-route
mbist-errata:
	@cd $(REPO) && $(PYTHON) scripts/mbist_errata --release "$(ERRATA_RELEASE)" \
	  --pair $(ERRATA_CLOCKS_corr) $(ERRATA_SLACK_corr) --pair $(ERRATA_CLOCKS_top) $(ERRATA_SLACK_top)

# the complete clock-tree report must pass, and the same without the BIST pin of u_buf1 must fail naming it
mbist-errata-bad:
	@mkdir -p $(BUILD)/checks
	@$(PYTHON) scripts/mbist_errata --pair tests/cases/mbist_errata_bad/clock_tree.txt tests/cases/mbist_errata_bad/top.tsv \
	  > $(BUILD)/checks/mbist_errata_good.txt 2>&1 || \
	  { cat $(BUILD)/checks/mbist_errata_good.txt; echo "mbist-errata-bad: the complete report failed"; exit 1; }
	@if $(PYTHON) scripts/mbist_errata --pair tests/cases/mbist_errata_bad/clock_tree_no_bist.txt \
	    tests/cases/mbist_errata_bad/top.tsv > $(BUILD)/checks/mbist_errata_bad.txt 2>&1; then \
	  cat $(BUILD)/checks/mbist_errata_bad.txt; echo "mbist-errata-bad: the table took a report without a BIST pin"; exit 1; fi; \
	cat $(BUILD)/checks/mbist_errata_bad.txt; \
	grep -q "has no A_BIST_CLK of u_smp_buffer.u_buf1.u_macro$$" $(BUILD)/checks/mbist_errata_bad.txt || \
	  { echo "mbist-errata-bad: the table failed, but not on the missing pin"; exit 1; }; \
	echo "mbist-errata-bad: failed as it must"

# macro paths of routed layouts without a sign-off run (the same LEAD_* layouts, views and constraints as
# make macro-lead), timed by the router on the flow's extraction at the slow corner
SRAM_ROUTE ?= $(SCAN)/sram_route
SRAM_ROUTE_RESULTS_corr ?= $(LEAD_RESULTS_corr)
SRAM_ROUTE_RESULTS_top ?= $(LEAD_RESULTS_top)

# $(1) level
define sram_slack_route
	$(PYTHON) scripts/sram_slack report --layout $(SRAM_ROUTE_RESULTS_$(1))/6_final.odb \
	  --spef $(SRAM_ROUTE_RESULTS_$(1))/6_final.spef --constraints $(LEAD_CONSTRAINTS) --design $(DESIGN_$(1)) \
	  $(addprefix --lib ,$(HANDOFF_CELLS_slow) $(foreach sram,$(SRAMS_$(1)),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
	    $(if $(filter top,$(1)),$(LEAD_VIEWS)/potoo_corr_slow.lib)) \
	  $(SRAM_MODES) --sta $(PNR_EXE) --threads $(THREADS) --work $(SRAM_ROUTE)/$(1) --out $(SRAM_ROUTE)/$(1).tsv
endef

sram-slack-route:
	@mkdir -p $(SRAM_ROUTE)
	@cd $(REPO); status=0; \
	$(call sram_slack_route,corr) || status=1; \
	$(call sram_slack_route,top) || status=1; \
	$(PYTHON) scripts/sram_slack check $(SRAM_MODES) $(SRAM_ROUTE)/corr.tsv $(SRAM_ROUTE)/top.tsv || status=1; \
	exit $$status
