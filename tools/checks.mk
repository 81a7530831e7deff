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
XPROP_MODELS ?= $(wildcard $(REPO)/tb/models/*_pkg.sv) $(REPO)/tb/models/sram_model.sv $(wildcard $(REPO)/tb/models/RM_*.v)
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
	$(XPROP_SIM) $(XPROP_DESIGN) $(XPROP_MODELS) tb/xprop_tb.sv tb/xprop_domains.sv \
	  > $(CHECKS)/xprop_four_state.log 2> $(CHECKS)/xprop_four_state.err || \
	  { tail -5 $(CHECKS)/xprop_four_state.err; echo "check-xprop: the four-state run ended with an error"; status=1; }; \
	$(XPROP_SIM) $(XPROP_RANDOM) $(XPROP_DESIGN) $(XPROP_MODELS) tb/xprop_tb.sv tb/xprop_domains.sv \
	  > $(CHECKS)/xprop_random_start.log 2> $(CHECKS)/xprop_random_start.err || \
	  { tail -5 $(CHECKS)/xprop_random_start.err; echo "check-xprop: the random-start run ended with an error"; status=1; }; \
	$(PYTHON) scripts/xprop_check $(CHECKS)/xprop_four_state.log $(CHECKS)/xprop_random_start.log || status=1; \
	exit $$status

# passes only when each run completed and was failed for its own fault: an unknown output of a
# stand-in top, and a correlator copy without reset that leaves the array's state unknown
XPROP_GATED_BAD := $(shell sed 's#rtl/corr/correlator.sv#tests/cases/xprop_gated_bad/correlator.sv#' $(REPO)/rtl/corr/files.f)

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
	$(XPROP_SIM) -f rtl/common/files.f $(XPROP_GATED_BAD) -f rtl/top/files.f $(XPROP_MODELS) tb/xprop_tb.sv tb/xprop_domains.sv \
	  > $(CHECKS)/xprop_gated_bad.log 2> $(CHECKS)/xprop_gated_bad.err || \
	  { tail -5 $(CHECKS)/xprop_gated_bad.err; echo "check-xprop-bad: the gated-state case did not run"; exit 1; }; \
	if $(PYTHON) scripts/xprop_check $(CHECKS)/xprop_gated_bad.log > $(CHECKS)/xprop_gated_bad.txt; then \
	  cat $(CHECKS)/xprop_gated_bad.txt; echo "check-xprop-bad: the check passed an unknown gated register"; exit 1; fi; \
	cat $(CHECKS)/xprop_gated_bad.txt; \
	grep -q "unknown gated state .*correlators" $(CHECKS)/xprop_gated_bad.txt && \
	  ! grep -q "unknown outputs" $(CHECKS)/xprop_gated_bad.txt || \
	  { echo "check-xprop-bad: the gated-state case failed, but not on the correlators' state alone"; exit 1; }; \
	echo "check-xprop-bad: failed as it must"

# the probes of tb/gate_probes.sv, bound into every run of both benches
PROBES := $(CHECKS)/probes
PROBE_TIMEOUT ?= 600
PROBE_SIM = timeout $(PROBE_TIMEOUT) $(SIM_EXE) sim --threads 1 --build-threads $(CHECK_THREADS) \
  --cache $(PROBES)/cache -nospecify -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v -I tb

.PHONY: check-probes check-probes-bad
PROBE_DESIGN_top ?= design.json

# one simulator run for each line of a bench's run list; $(1) names the bench, $(2) its config
define probe_runs
	@cd $(REPO); set -f; number=0; \
	files=$$($(PYTHON) scripts/probe_check files $(2)) && top=$$($(PYTHON) scripts/probe_check top $(2)) && \
	$(PYTHON) scripts/probe_check runs $(2) > $(PROBES)/$(1)_runs.txt || exit 1; \
	while IFS= read -r args; do \
	  number=$$((number + 1)); name=$(PROBES)/runs/$(1)_$$(printf %02d $$number); \
	  echo "$$args" > $$name.args; \
	  $(PROBE_SIM) $$files tb/gate_probes.sv --top $$top $$args > $$name.log 2> $$name.err; \
	  echo $$? > $$name.status; \
	done < $(PROBES)/$(1)_runs.txt
endef

check-probes:
	@rm -rf $(PROBES)/runs; mkdir -p $(PROBES)/runs
	$(call probe_runs,corr,designs/potoo_corr.json)
	$(call probe_runs,top,$(PROBE_DESIGN_top))
	@cd $(REPO); $(PYTHON) scripts/probe_check report --corr $(PROBES)/runs/corr_*.log --top $(PROBES)/runs/top_*.log \
	  > $(PROBES)/report.txt; status=$$?; cat $(PROBES)/report.txt; exit $$status

# each bad case forces one gate open, one energy, one capture strobe or one pass flag, runs the
# register port at another clock, or applies a mutant's patch, and must fail on its own probe in the
# named instance; a case gives its define, bench, run (plusargs after commas), probe and instance
# a define whose name in lower case names a patch in tests/cases/gate_probes_bad runs on a copy of
# the RTL with that patch applied
# a case whose probe is "bench" must instead end on the BENCH FAIL message that follows it (spaces
# written as commas), as the first failure of the run
# several instances joined by + must each fail, as a patch of a module used at both levels does
# a gate with a partition number in its name, one of a generate loop's clones, must fail alone:
# no other partition's gate of the loop may fail
PROBE_BAD_CASES := \
  OPEN_CODE_GATE:corr:workload:code_clk:corr_tb.dut \
  OPEN_TRANSFORM_GATE:corr:workload:fft_clk:corr_tb.dut \
  ENERGY_BIT30:corr:workload:energy:corr_tb.dut \
  TWIDDLE_FREE_RUNNING:corr:workload:operands:corr_tb.dut \
  BANK_CAPTURE_IN_RESET:corr:cuts:capture:corr_tb.dut \
  OPEN_ARRAY_GATE:top:registers:corr_clk:potoo_tb.dut.u_corr2 \
  TEST_ENABLE_TRANSFORM_GATE:top:registers:fft_clk:potoo_tb.dut.u_corr0 \
  OPEN_LOOP_GATE:top:registers:loop_clk:potoo_tb.dut.u_code_dll \
  FLAG_MID_PASS:top:registers:flags:potoo_tb.dut \
  PORT_HK_20NS:top:registers,+hk_period_ns=20:ack:potoo_tb.dut.u_reg_port \
  MUTANT_TOP_108:top:workload:sequencer:potoo_tb.dut.u_corr0 \
  MUTANT_TOP_109:corr:resets:strobe:corr_tb.dut \
  MUTANT_TOP_22_109:top:doppler:loop_start:potoo_tb.dut.u_pass_ctrl \
  MUTANT_TOP_22_23:top:mbist:ingress_block_reset:potoo_tb.dut.u_smp_ingress \
  MUTANT_CORR_22_20:corr:workload:old_reset:corr_tb.dut.u_power_accum \
  TBL_BLOCK_WHILE_ARMED:top:resets_hk,+period_ns=7.692:bench:TBL_BLOCK,write,accepted,where,refusal,was,predicted \
  TBL_BLOCK_REFUSED_VALID:top:resets_hk,+period_ns=7.692:bench:TBL_BLOCK,write,refused,where,acceptance,was,predicted \
  TIE_DUMP_GATE:corr:workload:dump_clk:corr_tb.dut \
  TIE_PIPE_GATE:corr:workload:pipe_clk:corr_tb.dut.u_power_accum \
  TIE_WORD_GATE:corr:workload:word_clk:corr_tb.dut.u_power_accum \
  TIE_OLD_GATE:corr:workload:old_clk:corr_tb.dut.u_power_accum \
  TIE_RES_GATE:corr:workload:res_clk:corr_tb.dut.u_power_accum \
  TIE_MBIST_GATE:top:mbist:mbist_clk:potoo_tb.dut.u_mbist+potoo_tb.dut.u_corr0.u_mbist \
  DROP_DUMP_RESET:corr:resets:dump_reset:corr_tb.dut \
  DROP_PIPE_RESET:corr:resets:pipe_reset:corr_tb.dut.u_power_accum \
  DROP_WORD_RESET:corr:resets:word_reset:corr_tb.dut.u_power_accum \
  DROP_OLD_RESET:corr:resets:old_reset:corr_tb.dut.u_power_accum \
  DROP_RES_RESET:corr:resets:res_reset:corr_tb.dut.u_power_accum \
  DROP_MBIST_RESET:top:mbist:mbist_reset:potoo_tb.dut.u_mbist+potoo_tb.dut.u_corr0.u_mbist \
  MISS_MBIST_START:corr:mbist:mbist_load:corr_tb.dut.u_mbist \
  UNKNOWN_BIN_VALID:corr:workload:pipe_known:corr_tb.dut.u_power_accum \
  MISS_SEARCH_MAX_RISE:top:mbist:search_max_load:potoo_tb.dut.u_peak_search \
  TIE_PASS_DWELL_GATE:top:mbist:pass_dwell_clk:potoo_tb.dut.u_pass_ctrl \
  TIE_PASS_SCHEDULE_GATE:top:mbist:pass_schedule_clk:potoo_tb.dut.u_pass_ctrl \
  TIE_PASS_SEED0_GATE:top:mbist:pass_seed0_clk:potoo_tb.dut.u_pass_ctrl \
  TIE_PASS_SEED1_GATE:top:mbist:pass_seed1_clk:potoo_tb.dut.u_pass_ctrl \
  TIE_PASS_SEED2_GATE:top:mbist:pass_seed2_clk:potoo_tb.dut.u_pass_ctrl \
  TIE_PASS_SEED3_GATE:top:mbist:pass_seed3_clk:potoo_tb.dut.u_pass_ctrl \
  TIE_PASS_CTL_GATE:top:mbist:pass_ctl_clk:potoo_tb.dut.u_pass_ctrl \
  TIE_FILE_STAGE_LO_GATE:top:mbist:file_stage_lo_clk:potoo_tb.dut.u_reg_file \
  TIE_FILE_STAGE_HI_GATE:top:mbist:file_stage_hi_clk:potoo_tb.dut.u_reg_file \
  TIE_FILE_BASE_GATE:top:registers:file_base_clk:potoo_tb.dut.u_reg_file \
  TIE_FILE_THRESH_GATE:top:doppler:file_thresh_clk:potoo_tb.dut.u_reg_file \
  TIE_FILE_TRACK_GATE:top:doppler:file_track_clk:potoo_tb.dut.u_reg_file \
  TIE_FILE_DWELL_GATE:top:mbist:file_dwell_clk:potoo_tb.dut.u_reg_file \
  TIE_FILE_GAIN_GATE:top:doppler:file_gain_clk:potoo_tb.dut.u_reg_file \
  TIE_FILE_TABLE_ADDR_GATE:top:mbist:file_table_addr_clk:potoo_tb.dut.u_reg_file \
  TIE_FILE_ANSWER_GATE:top:mbist_fault,+fault_macro=u_code_table,+fault_expect=2:file_answer_clk:potoo_tb.dut.u_reg_file \
  TIE_FILE_HELD_GATE:top:doppler:file_held_clk:potoo_tb.dut.u_reg_file \
  TIE_PORT_ANSWER_GATE:top:mbist_fault,+fault_macro=u_code_table,+fault_expect=2:port_answer_clk:potoo_tb.dut.u_reg_port \
  TIE_MBIST_RUN_GATE:top:mbist_fault,+fault_macro=u_code_table,+fault_expect=2:mbist_run_clk:potoo_tb.dut.u_mbist_ctrl \
  TIE_SEARCH_PAIR_GATE:top:mbist:search_pair_clk:potoo_tb.dut.u_peak_search \
  TIE_SEARCH_ROW_GATE:top:mbist:search_row_clk:potoo_tb.dut.u_peak_search \
  TIE_SEARCH_MAX_GATE:top:mbist:search_max_clk:potoo_tb.dut.u_peak_search \
  TIE_SEARCH_PEAK_GATE:top:mbist:search_peak_clk:potoo_tb.dut.u_peak_search \
  TIE_CAPTURE_ROW0_GATE:top:mbist:capture_row0_clk:potoo_tb.dut.u_res_capture \
  TIE_CAPTURE_ROW1_GATE:top:mbist:capture_row1_clk:potoo_tb.dut.u_res_capture \
  TIE_CAPTURE_ROW2_GATE:top:mbist:capture_row2_clk:potoo_tb.dut.u_res_capture \
  TIE_CAPTURE_ROW3_GATE:top:mbist:capture_row3_clk:potoo_tb.dut.u_res_capture \
  TIE_INGRESS_SAMPLE_GATE:top:mbist:ingress_sample_clk:potoo_tb.dut.u_smp_ingress \
  TIE_INGRESS_SLOT_GATE:top:mbist:ingress_slot_clk:potoo_tb.dut.u_smp_ingress \
  TIE_INGRESS_COUNT_GATE:top:mbist:ingress_count_clk:potoo_tb.dut.u_smp_ingress \
  TIE_INGRESS_BLOCK_GATE:top:mbist:ingress_block_clk:potoo_tb.dut.u_smp_ingress \
  DROP_PASS_DWELL_RESET:top:mbist:pass_dwell_reset:potoo_tb.dut.u_pass_ctrl \
  DROP_PASS_SCHEDULE_RESET:top:mbist:pass_schedule_reset:potoo_tb.dut.u_pass_ctrl \
  DROP_PASS_SEED0_RESET:top:mbist:pass_seed0_reset:potoo_tb.dut.u_pass_ctrl \
  DROP_PASS_SEED1_RESET:top:mbist:pass_seed1_reset:potoo_tb.dut.u_pass_ctrl \
  DROP_PASS_SEED2_RESET:top:mbist:pass_seed2_reset:potoo_tb.dut.u_pass_ctrl \
  DROP_PASS_SEED3_RESET:top:mbist:pass_seed3_reset:potoo_tb.dut.u_pass_ctrl \
  DROP_PASS_CTL_RESET:top:mbist:pass_ctl_reset:potoo_tb.dut.u_pass_ctrl \
  DROP_FILE_STAGE_LO_RESET:top:mbist:file_stage_lo_reset:potoo_tb.dut.u_reg_file \
  DROP_FILE_STAGE_HI_RESET:top:mbist:file_stage_hi_reset:potoo_tb.dut.u_reg_file \
  DROP_FILE_BASE_RESET:top:registers:file_base_reset:potoo_tb.dut.u_reg_file \
  DROP_FILE_THRESH_RESET:top:doppler:file_thresh_reset:potoo_tb.dut.u_reg_file \
  DROP_FILE_TRACK_RESET:top:doppler:file_track_reset:potoo_tb.dut.u_reg_file \
  DROP_FILE_DWELL_RESET:top:mbist:file_dwell_reset:potoo_tb.dut.u_reg_file \
  DROP_FILE_GAIN_RESET:top:doppler:file_gain_reset:potoo_tb.dut.u_reg_file \
  DROP_FILE_TABLE_ADDR_RESET:top:mbist:file_table_addr_reset:potoo_tb.dut.u_reg_file \
  DROP_FILE_ANSWER_RESET:top:mbist_fault,+fault_macro=u_code_table,+fault_expect=2:file_answer_reset:potoo_tb.dut.u_reg_file \
  DROP_FILE_HELD_RESET:top:doppler:file_held_reset:potoo_tb.dut.u_reg_file \
  CLEAR_PORT_ANSWER_RESET:top:mbist_fault,+fault_macro=u_code_table,+fault_expect=2:port_answer_reset:potoo_tb.dut.u_reg_port \
  DROP_MBIST_RUN_RESET:top:mbist_fault,+fault_macro=u_code_table,+fault_expect=2:mbist_run_reset:potoo_tb.dut.u_mbist_ctrl \
  DROP_SEARCH_PAIR_RESET:top:mbist:search_pair_reset:potoo_tb.dut.u_peak_search \
  DROP_SEARCH_ROW_RESET:top:mbist:search_row_reset:potoo_tb.dut.u_peak_search \
  DROP_SEARCH_MAX_RESET:top:mbist:search_max_reset:potoo_tb.dut.u_peak_search \
  DROP_SEARCH_PEAK_RESET:top:mbist:search_peak_reset:potoo_tb.dut.u_peak_search \
  DROP_CAPTURE_ROW0_RESET:top:mbist:capture_row0_reset:potoo_tb.dut.u_res_capture \
  DROP_CAPTURE_ROW1_RESET:top:mbist:capture_row1_reset:potoo_tb.dut.u_res_capture \
  DROP_CAPTURE_ROW2_RESET:top:mbist:capture_row2_reset:potoo_tb.dut.u_res_capture \
  DROP_CAPTURE_ROW3_RESET:top:mbist:capture_row3_reset:potoo_tb.dut.u_res_capture \
  DROP_INGRESS_SAMPLE_RESET:top:mbist:ingress_sample_reset:potoo_tb.dut.u_smp_ingress \
  DROP_INGRESS_SLOT_RESET:top:mbist:ingress_slot_reset:potoo_tb.dut.u_smp_ingress \
  DROP_INGRESS_COUNT_RESET:top:mbist:ingress_count_reset:potoo_tb.dut.u_smp_ingress \
  DROP_INGRESS_BLOCK_RESET:top:mbist:ingress_block_reset:potoo_tb.dut.u_smp_ingress

# a run's log edited to lose two gates' lines, cut one short and meet no dump load, which the report
# must fail with each of these messages (spaces written as commas)
PROBE_REPORT_BAD := tests/cases/gate_probes_bad/report/corr_mbist_fault.log
PROBE_REPORT_MESSAGES := \
  cannot,parse,\'note:,gate,corr_tb.dut.u_power_accum.u_word_gate,open,at\' \
  no,gate,summary,from,the,probe,in,corr_tb.dut.u_power_accum.u_res_gate \
  no,share,of,open,edges,from,the,gate,probe,of,corr_tb.dut.u_power_accum.u_old_gate \
  the,dump,gate,probe,met,no,load

# a patch that ties all four row gates, run as a case of partition 1's gate, which the rule above
# must fail
PROBE_BAD_OTHERS := TIE_CAPTURE_ROWS_GATE:top:mbist:capture_row1_clk:potoo_tb.dut.u_res_capture
PROBE_BAD_OTHERS_DEFINE := $(firstword $(subst :, ,$(PROBE_BAD_OTHERS)))

# the cases run side by side, each in its own folder, at a pinned count of jobs; each writes its
# verdict to a result file, and a case without one fails
PROBE_BAD_JOBS ?= 2
PROBE_BAD_RESULTS = $(foreach case,$(PROBE_BAD_CASES),$(PROBES)/bad/$(firstword $(subst :, ,$(case))).result)

check-probes-bad:
	@rm -rf $(PROBES)/bad; mkdir -p $(PROBES)/bad
	@$(MAKE) --no-print-directory -k -j $(PROBE_BAD_JOBS) -f $(REPO)/tools/checks.mk REPO=$(REPO) BUILD=$(BUILD) \
	  PYTHON=$(PYTHON) SIM_EXE=$(SIM_EXE) CELL_MODELS=$(CELL_MODELS) CHECK_THREADS=$(CHECK_THREADS) \
	  PROBE_TIMEOUT=$(PROBE_TIMEOUT) PROBE_BAD_CASES="$(PROBE_BAD_CASES) $(PROBE_BAD_OTHERS)" \
	  $(PROBE_BAD_RESULTS) $(PROBES)/bad/$(PROBE_BAD_OTHERS_DEFINE).result; \
	cd $(REPO); status=0; \
	for case in $(PROBE_BAD_CASES); do \
	  result=$(PROBES)/bad/$${case%%:*}.result; \
	  if [ -s $$result ]; then cat $$result; else echo "check-probes-bad: $${case%%:*} gave no result"; status=1; fi; \
	  grep -q "fails as it must" $$result 2> /dev/null || status=1; \
	done; \
	if grep -q "also on another partition's gate" $(PROBES)/bad/$(PROBE_BAD_OTHERS_DEFINE).result 2> /dev/null; then \
	  echo "check-probes-bad: $(PROBE_BAD_OTHERS_DEFINE) fails on the other partitions' gates as it must"; \
	else \
	  cat $(PROBES)/bad/$(PROBE_BAD_OTHERS_DEFINE).result 2> /dev/null; \
	  echo "check-probes-bad: $(PROBE_BAD_OTHERS_DEFINE) was not failed on the other partitions' gates"; status=1; \
	fi; \
	if $(PYTHON) scripts/probe_check report --corr $(PROBE_REPORT_BAD) > $(PROBES)/bad/report.txt; then \
	  echo "check-probes-bad: the report passed $(PROBE_REPORT_BAD)"; status=1; \
	else \
	  missing=; for message in $(PROBE_REPORT_MESSAGES); do \
	    grep -qF "$$(echo $$message | tr , ' ')" $(PROBES)/bad/report.txt || missing="$$missing, $$(echo $$message | tr , ' ')"; \
	  done; \
	  if [ -n "$$missing" ]; then \
	    echo "check-probes-bad: the report did not fail $(PROBE_REPORT_BAD) with$${missing#,}"; status=1; \
	  else \
	    echo "check-probes-bad: the report fails $(PROBE_REPORT_BAD) as it must"; \
	  fi; \
	fi; exit $$status

# one case, by its define
$(PROBES)/bad/%.result:
	@cd $(REPO); set -- $(subst :, ,$(filter $*:%,$(PROBE_BAD_CASES))); \
	define=$$1; run=$$(echo "+test=$$3" | tr , ' '); tag=$$4; instance=$$5; name=$(PROBES)/bad/$$1; \
	if [ $$2 = corr ]; then config=designs/potoo_corr.json; else config=design.json; fi; \
	files=$$($(PYTHON) scripts/probe_check files $$config) && top=$$($(PYTHON) scripts/probe_check top $$config) || \
	  { echo "check-probes-bad: $$define cannot list the files of $$config" > $@; exit 1; }; \
	patch=tests/cases/gate_probes_bad/$$(echo $$define | tr A-Z a-z).patch; \
	if [ -f $$patch ]; then \
	  rm -rf $$name.src; mkdir -p $$name.src && cp -r rtl $$name.src/ && patch -s -p1 -d $$name.src < $$patch || \
	    { echo "check-probes-bad: $$patch does not apply" > $@; exit 1; }; \
	  files=$$(echo "$$files" | sed "s#^rtl/#$$name.src/rtl/#"); \
	fi; \
	$(PROBE_SIM) -D$$define $$files tb/gate_probes.sv tests/cases/gate_probes_bad/gate_forces.sv \
	  --top $$top --top gate_forces $$run > $$name.log 2> $$name.err; echo $$? > $$name.status; \
	echo "-D$$define $$run" > $$name.args; \
	missing=; for one in $$(echo $$instance | tr + ' '); do \
	  grep -q "PROBE FAIL $$tag $$one\.u_probe" $$name.log $$name.err || missing="$$missing $$one"; \
	done; \
	family=$$(echo $$tag | sed -n 's/^\(.*[a-z]\)[0-9][0-9]*_[a-z]*$$/\1/p'); others=; \
	if [ -n "$$family" ]; then \
	  others=$$(grep -ho "PROBE FAIL $$family[0-9][0-9]*_[a-z]*" $$name.log $$name.err | sed 's/^PROBE FAIL //' | \
	    grep -v "^$${tag%_*}_" | sort -u | tr '\n' ' '); \
	fi; \
	{ if [ $$tag = bench ]; then \
	  message="BENCH FAIL: $$(echo $$instance | tr , ' ')"; \
	  if grep -q "^BENCH PASS" $$name.log; then \
	    echo "check-probes-bad: $$define passed"; \
	  elif ! grep -m1 "BENCH FAIL" $$name.log | grep -qF "$$message"; then \
	    tail -n 3 $$name.log $$name.err; echo "check-probes-bad: $$define did not fail first with $$message"; \
	  else \
	    echo "check-probes-bad: $$define fails as it must: $$(grep -m1 "BENCH FAIL" $$name.log)"; \
	  fi; \
	elif [ "$$(cat $$name.status)" = 0 ]; then \
	  echo "check-probes-bad: $$define passed"; \
	elif [ -n "$$missing" ]; then \
	  tail -3 $$name.err; echo "check-probes-bad: $$define failed, but not on the $$tag probe in$$missing"; \
	elif [ -n "$$others" ]; then \
	  echo "check-probes-bad: $$define failed on the $$tag probe, but also on another partition's gate: $$others"; \
	elif $(PYTHON) scripts/probe_check report --$$2 $$name.log > $$name.report || \
	    ! grep -q "PROBE FAIL $$tag" $$name.report; then \
	  cat $$name.report; echo "check-probes-bad: the report did not fail $$define on its probe"; \
	else \
	  echo "check-probes-bad: $$define fails as it must: $$(grep -h -m1 "PROBE FAIL" $$name.log $$name.err)"; \
	fi; } > $@.part && mv $@.part $@
