# equivalence of this tree's gated design with an earlier release's RTL, each clock gate read by
# eqcheck as the load enable of the flip-flops behind it (clock_gates: as_enables)
LEVEL ?= corr
REFERENCE ?= $(RELEASE_2_1_COMMIT)
EQUIV_RELEASE := $(BUILD)/equiv_release/$(LEVEL)
EQUIV_SOURCE = $(BUILD)/equiv_release/reference_$(REFERENCE)
EQUIV_CASES := tests/cases/equiv_2_1
EQUIV_THREADS ?= 3
EQUIV_BUDGET ?= 1200
EQUIV_LIBS = $(SYNTH_CELL_LIB) $(foreach sram,$(1),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: equiv-2-1 equiv-2-1-level equiv-2-1-units equiv-2-1-bad

# the reference's RTL, with this tree's harnesses at the same paths
$(EQUIV_SOURCE)/rtl: FORCE
	@rm -rf $(EQUIV_SOURCE); mkdir -p $(EQUIV_SOURCE)
	git -C $(REPO) archive $(REFERENCE) rtl | tar -x -C $(EQUIV_SOURCE)
	mkdir -p $(EQUIV_SOURCE)/$(EQUIV_CASES) && cp $(REPO)/$(EQUIV_CASES)/units.sv $(EQUIV_SOURCE)/$(EQUIV_CASES)/

# $(1) proof folder, $(2) top, $(3) sources from a tree's root, as -f lists and files, $(4) the
# netlist, $(5) its stages, $(6) black boxes, $(7) SRAMs, $(8) clocks, $(9) job options;
# the proof's exit status is kept, and the recipe goes on
define prove_release
	rm -rf $(1)/in $(1)/report.json $(1)/trace.vcd
	mkdir -p $(1)/in
	cd $(EQUIV_SOURCE) && $(SYNTH_EXE) ref --top $(2) $(addprefix --lib ,$(call EQUIV_LIBS,$(7))) \
	  $(addprefix --blackbox ,$(6)) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(4) $(1)/in/net.v
	cp -r $(5) $(1)/in/stages
	$(PYTHON) $(REPO)/tools/equiv_job.py --top $(2) $(addprefix --clock ,$(8)) $(9) --gates-as-enables \
	  $(addprefix --lib ,$(call EQUIV_LIBS,$(7))) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	  --trace trace.vcd --differences 1000 --findings $(1)/in/findings.txt --out $(1)/job.yaml
	cd $$(realpath $(1)) && start=$$(date +%s); \
	  $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  $(PYTHON) $(REPO)/tools/equiv_report.py report.json --name $(notdir $(1)) --exit $$status \
	    --seconds $$(( $$(date +%s) - start )) --status status.txt | tee summary.txt
endef

# $(1) unit harness, $(2) its sources, $(3) its job options; synthesis reads absolute paths, so
# one recipe serves this tree and a patched copy ($(4), else this tree)
define unit_proof
	mkdir -p $(EQUIV_RELEASE)/$(1)/synth
	printf '%s\n' $(addprefix $(or $(4),$(REPO))/,$(2)) > $(EQUIV_RELEASE)/$(1)/files.f
	$(call synthesize,$(patsubst $(BUILD)/%,%,$(EQUIV_RELEASE))/$(1),$(1),$(EQUIV_RELEASE)/$(1)/files.f,$(REPO)/$(EQUIV_CASES)/unit.sdc,,)
	$(call prove_release,$(EQUIV_RELEASE)/$(1),$(1),$(2),$(EQUIV_RELEASE)/$(1)/synth/$(1).v,$(EQUIV_RELEASE)/$(1)/synth/stages,,,clk,$(3))
endef

# whole level: the flow's netlist, with the partition a black box at the top as in its synthesis
EQUIV_CONSTANTS := --constant scan_en=0 --constant scan_mode=0
EQUIV_CLOCKS_corr := clk
EQUIV_CLOCKS_top := clk hk_clk

equiv-2-1-level: $(NETLIST_$(LEVEL)) $(EQUIV_SOURCE)/rtl
	$(call prove_release,$(EQUIV_RELEASE)/level,$(DESIGN_$(LEVEL)),$(addprefix -f ,$(FILES_$(LEVEL))),$(NETLIST_$(LEVEL)),$(BUILD)/$(LEVEL)/synth/stages,$(BLACKBOXES_$(LEVEL)),$(SRAMS_$(LEVEL)),$(EQUIV_CLOCKS_$(LEVEL)),$(EQUIV_CONSTANTS))

# units of each level, in the harnesses of units.sv
EQUIV_UNITS_corr := unit_dump unit_mbist_corr unit_power_accum
EQUIV_UNITS_top := unit_mbist_top
UNIT_FILES_unit_dump := rtl/common/potoo_pkg.sv rtl/common/clk_gate.sv rtl/corr/pass_sequencer.sv \
  rtl/corr/correlator.sv rtl/corr/seg_store.sv $(EQUIV_CASES)/units.sv
UNIT_FILES_unit_mbist_corr := rtl/common/potoo_pkg.sv rtl/common/clk_gate.sv rtl/common/mbist_engine.sv $(EQUIV_CASES)/units.sv
UNIT_FILES_unit_mbist_top := $(UNIT_FILES_unit_mbist_corr)
UNIT_FILES_unit_power_accum := rtl/common/potoo_pkg.sv rtl/common/clk_gate.sv rtl/corr/power_accum.sv $(EQUIV_CASES)/units.sv

# the array and the accumulator are proved out of reset, the MBIST engine from a reset on
UNIT_RESET := --reset reset_n=0 --reset-cycles 3 --chosen-after-reset
UNIT_JOB_unit_dump := --constant scan_en=0 --constant reset_n=1
UNIT_JOB_unit_mbist_corr := --constant test_en=0 $(UNIT_RESET)
UNIT_JOB_unit_mbist_top := --constant test_en=0 $(UNIT_RESET)
UNIT_JOB_unit_power_accum := --constant test_en=0 --constant reset_n=1

equiv-2-1-units: $(addprefix equiv-2-1-unit-,$(EQUIV_UNITS_$(LEVEL)))

equiv-2-1-unit-%: $(EQUIV_SOURCE)/rtl
	$(call unit_proof,$*,$(UNIT_FILES_$*),$(UNIT_JOB_$*))

# every proof of the level; only exit 0 of each passes
equiv-2-1:
	@rm -f $(EQUIV_RELEASE)/*/status.txt
	-@$(MAKE) -k --no-print-directory equiv-2-1-level equiv-2-1-units LEVEL=$(LEVEL) REFERENCE=$(REFERENCE)
	@echo "$(DESIGN_$(LEVEL)) against $(REFERENCE):"
	@status=0; for proof in level $(EQUIV_UNITS_$(LEVEL)); do \
	  if [ -s $(EQUIV_RELEASE)/$$proof/status.txt ]; then line=$$(cat $(EQUIV_RELEASE)/$$proof/status.txt); \
	  else line="$$proof DID-NOT-RUN - -"; fi; \
	  set -- $$line; printf '  %-18s %-16s exit %-2s %6s s\n' $$1 $$2 $$3 $$4; \
	  [ "$$3" = 0 ] || status=1; \
	done; exit $$status

# a copy of this tree whose MBIST engine no longer opens its clock for a start in IDLE must
# fail the engine's proof on a difference, not on an error
EQUIV_BAD := $(BUILD)/equiv_release/bad
equiv-2-1-bad: $(EQUIV_SOURCE)/rtl
	@rm -rf $(EQUIV_BAD)/src; mkdir -p $(EQUIV_BAD)/src
	@cp -r $(REPO)/rtl $(EQUIV_BAD)/src/
	@mkdir -p $(EQUIV_BAD)/src/$(EQUIV_CASES) && cp $(REPO)/$(EQUIV_CASES)/units.sv $(EQUIV_BAD)/src/$(EQUIV_CASES)/
	@patch -s -p1 -d $(EQUIV_BAD)/src < $(REPO)/tests/cases/equiv_2_1_bad/start_not_gated.patch || \
	  { echo "equiv-2-1-bad: the patch does not apply"; exit 1; }
	$(MAKE) --no-print-directory equiv-2-1-bad-proof EQUIV_RELEASE=$(EQUIV_BAD)
	@set -- $$(cat $(EQUIV_BAD)/unit_mbist_corr/status.txt); \
	if [ "$$3" = 0 ]; then echo "equiv-2-1-bad: the dropped start passed"; exit 1; fi; \
	if [ "$$2" != NOT-EQUIVALENT ]; then echo "equiv-2-1-bad: ended as $$2, not on a difference"; exit 1; fi; \
	echo "equiv-2-1-bad: failed as it must"

.PHONY: equiv-2-1-bad-proof
equiv-2-1-bad-proof:
	$(call unit_proof,unit_mbist_corr,$(UNIT_FILES_unit_mbist_corr),$(UNIT_JOB_unit_mbist_corr),$(EQUIV_BAD)/src)
