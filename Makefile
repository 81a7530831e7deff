REPO := $(patsubst %/,%,$(dir $(abspath $(firstword $(MAKEFILE_LIST)))))
BUILD := $(REPO)/build
THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_HOME ?= /opt/signoff
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_HOME PDK_ROOT

# settings given on this command line stay out of the flow's own make
MAKEOVERRIDES :=

.DEFAULT_GOAL := all
include $(REPO)/tools/tools.mk
include $(REPO)/tools/checks.mk

# reference model, given by its author
MODEL_CMD ?=

# levels
DESIGN_corr := potoo_corr
DESIGN_top := potoo_rng
FILES_corr := rtl/common/files.f rtl/corr/files.f
FILES_top := rtl/common/files.f rtl/corr/files.f rtl/top/files.f
SDC_corr ?= constraints/potoo_corr.sdc
SDC_top ?= constraints/potoo_rng.sdc
BLACKBOXES_corr :=
BLACKBOXES_top := potoo_corr
SRAMS_corr := $(shell sed -n 's/^SRAMS = //p' $(REPO)/flow/corr/config.mk)
SRAMS_top := $(shell sed -n 's/^SRAMS = //p' $(REPO)/flow/top/config.mk)

.PHONY: all model bench early ci signoff check-floorplan check-floorplan-bad clean FORCE
.PHONY: synth-corr place-corr views-corr equiv-corr synth-top place-top cells images congestion-corr congestion-top

all: place-corr

model:
	@test -n "$(MODEL_CMD)" || { echo "model: MODEL_CMD is not set yet"; exit 1; }
	cd $(REPO) && $(MODEL_CMD)

# rtl, sdc and the flow's steps of one level, each redone when its inputs' content changes
define level_rules

RESULTS_$(1) := $(BUILD)/$(1)/results/ihp-sg13g2/$(DESIGN_$(1))/base
REPORTS_$(1) := $(BUILD)/$(1)/reports/ihp-sg13g2/$(DESIGN_$(1))/base
KEYS_$(1) := $(BUILD)/$(1)/keys
NETLIST_$(1) := $(BUILD)/$(1)/synth/$(DESIGN_$(1)).v
FLOW_$(1) = $$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) SDC_FILE=$(REPO)/$$(SDC_$(1))

$$(KEYS_$(1))/synth.key: FORCE
	@cd $(REPO) && $(PYTHON) flow/stage_key.py --out $$@ \
	  --text "$(TOOL_VERSIONS)" --text "$(SYNTH_DONT_USE)" --text "$$(BLACKBOXES_$(1))" \
	  $$(addprefix --list ,$$(FILES_$(1))) $$(SDC_$(1)) tools/synth.tcl $(SYNTH_CELL_LIB) \
	  $$(foreach sram,$$(SRAMS_$(1)),$(SRAM_DIR)/lib/$$(sram)_slow_1p08V_125C.lib)

$$(NETLIST_$(1)): $$(KEYS_$(1))/synth.key
	$$(call synthesize,$(1),$(DESIGN_$(1)),$$(FILES_$(1)),$$(SDC_$(1)),$$(SRAMS_$(1)),$$(BLACKBOXES_$(1)))
	cp $$@ $(BUILD)/$(1)/synth.v
	$(PYTHON) scripts/cell_report --lib $(SYNTH_CELL_LIB) $$@ | tee $(BUILD)/$(1)/synth/cell_report.txt

$$(KEYS_$(1))/vars.sh: FORCE
	@mkdir -p $$(KEYS_$(1))
	@$$(FLOW_$(1)) vars > /dev/null
	@cp $(BUILD)/$(1)/objects/ihp-sg13g2/$(DESIGN_$(1))/base/vars.sh $$@

$$(KEYS_$(1))/1_synth.key: $$(NETLIST_$(1)) $$(KEYS_$(1))/vars.sh FORCE
	@$(PYTHON) flow/stage_key.py --out $$@ --vars $$(KEYS_$(1))/vars.sh --config flow/$(1)/config.mk \
	  --step 1_synth --stage synth \
	  --text "$(TOOL_VERSIONS)" $$(NETLIST_$(1)) $$(SDC_$(1))

$$(RESULTS_$(1))/1_synth.odb: $$(KEYS_$(1))/1_synth.key
	mkdir -p $$(RESULTS_$(1))
	cp $$(NETLIST_$(1)) $$(RESULTS_$(1))/1_2_yosys.v
	cp $$(SDC_$(1)) $$(RESULTS_$(1))/1_2_yosys.sdc
	$$(FLOW_$(1)) do-1_synth > /dev/null

endef

# one step of the flow: $(1) level, $(2) step, $(3) step before, $(4) stage, $(5) its SDC, $(6) files made beside it
define step

$$(KEYS_$(1))/$(2).key: $$(RESULTS_$(1))/$(3).odb $$(KEYS_$(1))/vars.sh FORCE
	@$(PYTHON) flow/stage_key.py --out $$@ --vars $$(KEYS_$(1))/vars.sh --config flow/$(1)/config.mk \
	  --step $(2) --stage $(4) \
	  --text "$(TOOL_VERSIONS)" $$(RESULTS_$(1))/$(3).odb $$(RESULTS_$(1))/$(5).sdc

$$(RESULTS_$(1))/$(2).odb: $$(KEYS_$(1))/$(2).key
	@echo "$(1): $(2)"
	$$(FLOW_$(1)) do-$(2) $(6) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
	cd $(REPO) && STAGE_ODB=$$@ STAGE_DEF=$$(@:.odb=.def) $$(PNR) flow/def.tcl > /dev/null

endef

$(foreach level,corr top,$(eval $(call level_rules,$(level))))
$(foreach level,corr top,$(eval $(call step,$(level),2_1_floorplan,1_synth,floorplan,1_synth,)))
$(foreach level,corr top,$(eval $(call step,$(level),2_2_floorplan_macro,2_1_floorplan,floorplan,2_1_floorplan,)))
$(foreach level,corr top,$(eval $(call step,$(level),2_3_floorplan_tapcell,2_2_floorplan_macro,floorplan,2_1_floorplan,)))
$(foreach level,corr top,$(eval $(call step,$(level),2_4_floorplan_pdn,2_3_floorplan_tapcell,floorplan,2_1_floorplan,do-2_floorplan do-2_floorplan.sdc)))
$(foreach level,corr top,$(eval $(call step,$(level),3_1_place_gp_skip_io,2_4_floorplan_pdn,place,2_floorplan,)))
$(foreach level,corr top,$(eval $(call step,$(level),3_2_place_iop,3_1_place_gp_skip_io,place,2_floorplan,)))
$(foreach level,corr top,$(eval $(call step,$(level),3_3_place_gp,3_2_place_iop,place,2_floorplan,)))
$(foreach level,corr top,$(eval $(call step,$(level),3_4_place_resized,3_3_place_gp,place,2_floorplan,)))
$(foreach level,corr top,$(eval $(call step,$(level),3_5_place_dp,3_4_place_resized,place,2_floorplan,do-3_place do-3_place.sdc)))

# placed timing and netlist of one level
define placed

$$(REPORTS_$(1))/placed_timing.rpt: $$(RESULTS_$(1))/3_5_place_dp.odb
	cp $$(RESULTS_$(1))/3_5_place_dp.def $$(RESULTS_$(1))/3_place.def
	$$(FLOW_$(1)) run RUN_SCRIPT=$(REPO)/flow/timing.tcl > $(BUILD)/$(1)/timing.log 2>&1 || \
	  { tail -30 $(BUILD)/$(1)/timing.log; exit 1; }
	head -4 $$@

$(BUILD)/$(1)/placed.v: $$(RESULTS_$(1))/3_5_place_dp.odb
	cd $(REPO) && STAGE_ODB=$$< STAGE_NETLIST=$$@ $$(PNR) flow/netlist.tcl > /dev/null

endef

$(foreach level,corr top,$(eval $(call placed,$(level))))

synth-corr: $(NETLIST_corr)
synth-top: $(NETLIST_top)
place-corr: $(REPORTS_corr)/placed_timing.rpt
place-top: $(REPORTS_top)/placed_timing.rpt

# timing views and abstract of the placed partition, one corner a session
VIEWS := $(BUILD)/corr/views
views-corr: $(VIEWS)/potoo_corr.lef $(foreach corner,slow typ fast,$(VIEWS)/potoo_corr_$(corner).lib)

$(KEYS_corr)/views.key: $(RESULTS_corr)/3_5_place_dp.odb $(KEYS_corr)/vars.sh FORCE
	@$(PYTHON) flow/stage_key.py --out $@ --vars $(KEYS_corr)/vars.sh --config flow/corr/config.mk \
	  --step views --stage generate_abstract \
	  --text "$(TOOL_VERSIONS)" $(RESULTS_corr)/3_5_place_dp.odb $(RESULTS_corr)/3_place.sdc flow/views.tcl

$(VIEWS)/views.sdc: $(KEYS_corr)/views.key
	mkdir -p $(VIEWS)
	sed '/set_driving_cell/d' $(RESULTS_corr)/3_place.sdc > $@

$(VIEWS)/potoo_corr_%.lib: $(VIEWS)/views.sdc
	VIEW_SDC=$< VIEW_DIR=$(VIEWS) $(FLOW_corr) run RUN_SCRIPT=$(REPO)/flow/views.tcl CORNERS=$* \
	  > $(BUILD)/corr/views_$*.log 2>&1 || { tail -30 $(BUILD)/corr/views_$*.log; exit 1; }

$(VIEWS)/potoo_corr.lef: $(VIEWS)/potoo_corr_slow.lib

$(KEYS_top)/1_synth.key: $(VIEWS)/potoo_corr.lef $(foreach corner,slow typ fast,$(VIEWS)/potoo_corr_$(corner).lib)

# equivalence of the partition's placed, scanned netlist and its RTL
equiv-corr: $(BUILD)/corr/equiv/passed

$(BUILD)/corr/equiv/passed: $(BUILD)/corr/placed.v $(NETLIST_corr) $(REPO)/tools/equiv_job.py $(REPO)/tools/drop_port.py
	$(call prove_equivalence,corr,potoo_corr,$(FILES_corr),$(SRAMS_corr),$(BUILD)/corr/placed.v)
	touch $@

# pictures of the placed levels, drawn by OpenROAD from the DEF
IMAGE_EXE ?= openroad
images: runs/potoo_corr_placed.png runs/potoo_rng_placed.png

define picture
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=$(2) IMAGE_PNG=$@ \
	  IMAGE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(LEFS_$(1))" IMAGE_DEF=$(RESULTS_$(1))/3_place.def \
	  $(IMAGE_EXE) -no_init -exit flow/image.tcl > $(BUILD)/$(1)/image.log 2>&1
endef

runs/potoo_corr_placed.png: $(REPORTS_corr)/placed_timing.rpt
	$(call picture,corr,520)

runs/potoo_rng_placed.png: $(REPORTS_top)/placed_timing.rpt
	$(call picture,top,1100)

# global route congestion of a placed level, and that of the partition's bank channel
define congestion
	$(FLOW_$(1)) run RUN_SCRIPT=$(REPO)/flow/congestion.tcl > $(BUILD)/$(1)/congestion.log 2>&1
	grep -E "^Total|Tightest|^channel" $(BUILD)/$(1)/congestion.log
endef

congestion-corr: $(REPORTS_corr)/placed_timing.rpt
	$(call congestion,corr)

congestion-top: $(REPORTS_top)/placed_timing.rpt
	$(call congestion,top)

# cells of the partition as synthesized and as placed
cells: $(NETLIST_corr) $(BUILD)/corr/placed.v
	$(PYTHON) scripts/cell_report --lib $(SYNTH_CELL_LIB) $(NETLIST_corr)
	$(PYTHON) scripts/cell_report --lib $(SYNTH_CELL_LIB) $(BUILD)/corr/placed.v

# floorplan and scan targets of the placed design
LEFS_corr := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS_corr),$(SRAM_DIR)/lef/$(sram).lef)
LEFS_top := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS_top),$(SRAM_DIR)/lef/$(sram).lef) \
  $(VIEWS)/potoo_corr.lef

check-floorplan: place-corr
	$(PYTHON) scripts/check_floorplan --level corr --def $(RESULTS_corr)/3_place.def \
	  --config flow/corr/config.mk $(addprefix --lef ,$(LEFS_corr))
	@if [ -f $(RESULTS_top)/3_place.def ]; then \
	  $(PYTHON) scripts/check_floorplan --level top --def $(RESULTS_top)/3_place.def \
	    --config flow/top/config.mk $(addprefix --lef ,$(LEFS_top)); fi

check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan --level corr --def tests/cases/floorplan_bad/bad.def \
	  --config tests/cases/floorplan_bad/config.mk $(addprefix --lef ,$(LEFS_corr)); then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else echo "check-floorplan-bad: failed as it must"; fi

# sign-off command, each run in a folder of its own, both levels even when the first fails
bench:
	@status=0; \
	$(SIGNOFF) run signoff/potoo_rng.toml -j $(THREADS) --only lock,design,bench --out build/signoff_bench_top || status=1; \
	$(SIGNOFF) run signoff/potoo_corr.toml -j $(THREADS) --only lock,design,bench --out build/signoff_bench_corr || status=1; \
	exit $$status

early: place-corr views-corr synth-top
	@status=0; \
	$(SIGNOFF) run signoff/potoo_corr.toml -j $(THREADS) --early $(RESULTS_corr)/3_place.def \
	  --out build/signoff_early_corr || status=1; \
	$(SIGNOFF) run signoff/potoo_rng.toml -j $(THREADS) --early $(NETLIST_top) --out build/signoff_early_top || status=1; \
	exit $$status

CI_STEPS := bench place-corr equiv-corr early check-floorplan check-floorplan-bad \
  check-broadcast check-broadcast-bad check-xprop check-xprop-bad

# the stage count reads both synthesized levels
check-broadcast: synth-corr synth-top

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

signoff:
	@echo "signoff: the flow ends at global placement, so no level reaches GDS yet"; exit 1

clean:
	rm -rf $(BUILD)/corr $(BUILD)/top $(BUILD)/signoff_*

FORCE:
