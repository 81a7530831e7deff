# the team's synthesis, router, simulator and equivalence checker
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>&1 | head -1; $(PNR_EXE) -version 2>&1 | head -1)

# the router with OpenROAD's command line, for scripts outside the flow
PNR = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# settings shared by every synthesis run
SYNTH_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* \
                 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# $(1) level, $(2) top module, $(3) file lists, $(4) SDC, $(5) SRAMs, $(6) black boxes
define synthesize
	rm -rf $(BUILD)/$(1)/synth/stages
	mkdir -p $(BUILD)/$(1)/synth
	cd $(REPO) && \
	REPO_ROOT=$(REPO) \
	SYNTH_TOP=$(2) \
	SYNTH_FILE_LISTS="$(3)" \
	SYNTH_BLACKBOXES="$(6)" \
	SYNTH_SDC=$(abspath $(4)) \
	SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_CELL_LIB=$(SYNTH_CELL_LIB) \
	SYNTH_MACRO_LIBS="$(foreach sram,$(5),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)" \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	SYNTH_CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	SYNTH_MACRO_LEFS="$(foreach sram,$(5),$(SRAM_DIR)/lef/$(sram).lef)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_STAGES=$(BUILD)/$(1)/synth/stages \
	SYNTH_REPORT=$(BUILD)/$(1)/synth/report.txt \
	SYNTH_CELLS=$(BUILD)/$(1)/synth/cells.txt \
	SYNTH_PATHS=$(BUILD)/$(1)/synth/paths.txt \
	SYNTH_NETLIST=$(BUILD)/$(1)/synth/$(2).v \
	$(SYNTH_EXE) $(REPO)/tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 || \
	{ tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|^cells|^registers|^area|^worst" $(BUILD)/$(1)/synth/synth.log
endef

# equivalence of the placed netlist and the RTL, with scan held off
# $(1) level, $(2) top module, $(3) file lists, $(4) SRAMs, $(5) placed netlist,
# $(6) black boxes, $(7) more clocks, $(8) more constants
define prove_equivalence
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	cd $(REPO) && $(SYNTH_EXE) ref --top $(2) --lib $(SYNTH_CELL_LIB) \
	  $(foreach sram,$(4),--lib $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
	  $(addprefix --blackbox ,$(6)) --remove-port scan_out --findings $(BUILD)/$(1)/equiv/in/findings.txt \
	  -o $(BUILD)/$(1)/equiv/in/ref.v $(addprefix -f ,$(3)) > $(BUILD)/$(1)/equiv/ref.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	$(PYTHON) $(REPO)/tools/drop_port.py scan_out $(5) $(BUILD)/$(1)/equiv/in/net.v
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
	$(PYTHON) $(REPO)/tools/equiv_job.py --top $(2) --clock clk $(addprefix --clock ,$(7)) \
	  --constant scan_en=0 $(addprefix --constant ,$(8)) \
	  --lib $(SYNTH_CELL_LIB) $(foreach sram,$(4),--lib $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
	  --threads $(THREADS) --findings $(BUILD)/$(1)/equiv/in/findings.txt --out $(BUILD)/$(1)/equiv/job.yaml
	cd $$(realpath $(BUILD)/$(1)/equiv) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -15 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# a level's proof that ended on a difference found, not on an error; $(1) level
equiv_found_difference = grep -i "verdict" $(BUILD)/$(1)/equiv/eqcheck.log && \
  grep -q "Verdict: NOT-EQUIVALENT" $(BUILD)/$(1)/equiv/eqcheck.log

# the target by the checker's name
.PHONY: eqcheck-corr
eqcheck-corr: equiv-corr
