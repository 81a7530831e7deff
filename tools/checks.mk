# defaults for use without the root Makefile
REPO ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(REPO)/build
PYTHON ?= python3
SIM_EXE ?= poppy
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 2

.PHONY: check-broadcast check-broadcast-bad check-xprop check-xprop-bad

# broadcast stages
CHECK_MACROS ?= $(sort $(shell sed -n 's/^SRAMS = //p' $(REPO)/flow/top/config.mk $(REPO)/flow/corr/config.mk))
BROADCAST_LIBS ?= --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(CHECK_MACROS),--lib $(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
BROADCAST_NETLISTS ?= $(BUILD)/top/synth.v $(BUILD)/corr/synth.v
BROADCAST_BAD ?= $(REPO)/tests/cases/broadcast_bad/potoo_rng.v $(REPO)/tests/cases/broadcast_bad/potoo_corr.v

check-broadcast:
	@mkdir -p $(CHECKS)
	@$(PYTHON) $(REPO)/scripts/broadcast_stages $(BROADCAST_LIBS) $(BROADCAST_NETLISTS) > $(CHECKS)/broadcast.txt; \
	status=$$?; cat $(CHECKS)/broadcast.txt; exit $$status

# passes only when the check fails on the extra stage itself, not on a file it cannot read
check-broadcast-bad:
	@mkdir -p $(CHECKS)
	@if $(PYTHON) $(REPO)/scripts/broadcast_stages $(BROADCAST_LIBS) $(BROADCAST_BAD) > $(CHECKS)/broadcast_bad.txt; then \
	  cat $(CHECKS)/broadcast_bad.txt; echo "check-broadcast-bad: the check passed an extra register stage"; exit 1; fi; \
	cat $(CHECKS)/broadcast_bad.txt; \
	grep -q "stages, more than" $(CHECKS)/broadcast_bad.txt || \
	  { echo "check-broadcast-bad: the check failed, but not on the stage count"; exit 1; }; \
	echo "check-broadcast-bad: failed as it must"

# unknown outputs after reset
# the simulator runs from the repository root, since the file lists name paths from there
CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XPROP_SEED ?= 1
XPROP_SIM = $(SIM_EXE) sim --threads 1 --build-threads $(CHECK_THREADS) --seed $(XPROP_SEED) -nospecify \
  -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v --top xprop_tb
XPROP_DESIGN ?= -f rtl/common/files.f -f rtl/corr/files.f -f rtl/top/files.f

# the bench's own SRAM models, else the kit's functional ones
XPROP_MODELS ?= $(wildcard $(REPO)/tb/models/*_pkg.sv) $(wildcard $(REPO)/tb/models/RM_*.v)
ifeq ($(strip $(XPROP_MODELS)),)
XPROP_MODELS := -DFUNCTIONAL $(foreach sram,$(CHECK_MACROS),$(SRAM_DIR)/verilog/$(sram).v) \
  $(foreach core,1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal,-v $(SRAM_DIR)/verilog/RM_IHPSG13_$(core).v)
endif

# from a random start the synchronized resets can read as released for the first clk edges, and the
# design's assertions then fail on random register values, so that run drops them (the four-state run keeps them)
XPROP_RANDOM = --two-state=random:$(XPROP_SEED) --two-state-module potoo_rng --two-state-no-assert

# the bench's lines come on standard output, the simulator's own messages on standard error
check-xprop:
	@mkdir -p $(CHECKS)
	@cd $(REPO); status=0; \
	$(XPROP_SIM) $(XPROP_DESIGN) $(XPROP_MODELS) tb/xprop_tb.sv \
	  > $(CHECKS)/xprop_four_state.log 2> $(CHECKS)/xprop_four_state.err || \
	  { tail -5 $(CHECKS)/xprop_four_state.err; echo "check-xprop: the four-state run ended with an error"; status=1; }; \
	$(XPROP_SIM) $(XPROP_RANDOM) $(XPROP_DESIGN) $(XPROP_MODELS) tb/xprop_tb.sv \
	  > $(CHECKS)/xprop_random_start.log 2> $(CHECKS)/xprop_random_start.err || \
	  { tail -5 $(CHECKS)/xprop_random_start.err; echo "check-xprop: the random-start run ended with an error"; status=1; }; \
	$(PYTHON) scripts/xprop_check $(CHECKS)/xprop_four_state.log $(CHECKS)/xprop_random_start.log || status=1; \
	exit $$status

# passes only when a run that completed is failed for its unknown output
check-xprop-bad:
	@mkdir -p $(CHECKS)
	@cd $(REPO); \
	$(XPROP_SIM) tests/cases/xprop_bad/potoo_rng.sv tb/xprop_tb.sv > $(CHECKS)/xprop_bad.log 2> $(CHECKS)/xprop_bad.err || \
	  { tail -5 $(CHECKS)/xprop_bad.err; echo "check-xprop-bad: the bad case did not run"; exit 1; }; \
	if $(PYTHON) scripts/xprop_check $(CHECKS)/xprop_bad.log > $(CHECKS)/xprop_bad.txt; then \
	  cat $(CHECKS)/xprop_bad.txt; echo "check-xprop-bad: the check passed an unknown output"; exit 1; fi; \
	cat $(CHECKS)/xprop_bad.txt; \
	grep -q "unknown outputs" $(CHECKS)/xprop_bad.txt || \
	  { echo "check-xprop-bad: the check failed, but not on an unknown output"; exit 1; }; \
	echo "check-xprop-bad: failed as it must"
