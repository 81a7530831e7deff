# defaults for use without the root Makefile
REPO ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(REPO)/build
PYTHON ?= python3
SIM_EXE ?= poppy
STA_EXE ?= openroad
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_OUT ?= $(BUILD)/top
SIGNOFF_top ?= build/signoff_full_top
TOP_REPORTS ?= $(if $(filter $(abspath $(BUILD)/top),$(abspath $(TOP_OUT))),$(BUILD),$(abspath $(TOP_OUT)))

SCAN := $(TOP_REPORTS)/scan
SCAN_THREADS ?= 2

.PHONY: check-scan check-scan-bad scan-shift scan-shift-bad scan-map sram-slack sram-slack-bad
.PHONY: scan-capture scan-capture-bad scan-capture-placed scan-capture-placed-bad

# netlists and maps, as paths from the repository root
SCAN_NETLIST_corr ?= build/corr/final.v
SCAN_NETLIST_top ?= $(patsubst $(REPO)/%,%,$(abspath $(TOP_OUT)))/final.v
SCAN_FLOW_MAP_corr ?= build/corr/reports/ihp-sg13g2/potoo_corr/base/scan_chains.tsv
SCAN_FLOW_MAP_top ?= build/top/reports/ihp-sg13g2/potoo_rng/base/scan_chains.tsv
# the map of this checkout's routed levels (make scan-map); an ECO passes the spare register that it
# joined to a chain
SCAN_MAP ?= doc/scan_chains.tsv
SCAN_JOINED ?=
SCAN_LEFS ?= --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# chain map
scan-map:
	cd $(REPO) && $(PYTHON) scripts/scan_map --corr $(SCAN_NETLIST_corr) --top $(SCAN_NETLIST_top) \
	  --corr-map $(SCAN_FLOW_MAP_corr) $(if $(SCAN_FLOW_MAP_top),--top-map $(SCAN_FLOW_MAP_top)) --out $(SCAN_MAP)

# chain rules on the routed netlists, the top joined with the partition
check-scan:
	@mkdir -p $(SCAN)
	@cd $(REPO); status=0; \
	$(PYTHON) scripts/scan_check --top potoo_corr $(SCAN_LEFS) $(SCAN_NETLIST_corr) > $(SCAN)/check_corr.txt || status=1; \
	$(PYTHON) scripts/scan_check --top potoo_rng $(SCAN_LEFS) $(addprefix --joined ,$(SCAN_JOINED)) \
	  $(SCAN_NETLIST_top) $(SCAN_NETLIST_corr) \
	  > $(SCAN)/check_top.txt || status=1; \
	grep -hE "^scan check|^FAIL" $(SCAN)/check_corr.txt $(SCAN)/check_top.txt; exit $$status

# $(1) bad netlist, $(2) the fault that the check must name
define scan_check_bad
	if $(PYTHON) scripts/scan_check --top potoo_corr $(SCAN_LEFS) $(1) > $(SCAN)/check_bad.txt; then \
	  cat $(SCAN)/check_bad.txt; echo "check-scan-bad: the check passed $(1)"; exit 1; fi; \
	grep -E "^scan check|^FAIL" $(SCAN)/check_bad.txt; \
	grep -q "$(2)" $(SCAN)/check_bad.txt || { echo "check-scan-bad: $(1) failed, but not on '$(2)'"; exit 1; }
endef

check-scan-bad:
	@mkdir -p $(SCAN)
	@cd $(REPO); \
	$(call scan_check_bad,tests/cases/scan_bad/long_chain.v,more than 400); \
	$(call scan_check_bad,tests/cases/scan_bad/many_chains.v,more than 48); \
	$(call scan_check_bad,tests/cases/scan_bad/spare_enabled.v,scan enable is not tied low); \
	echo "check-scan-bad: failed as it must"

# shift simulation, from X, with the kit's cell models and the bench's SRAM models
SCAN_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SIM_OPTIONS = sim --threads 1 --build-threads $(SCAN_THREADS) --seed 1 -nospecify \
  -v $(SCAN_CELLS)/sg13g2_udp.v -v $(SCAN_CELLS)/sg13g2_stdcell.v \
  tb/models/sram_model_pkg.sv tb/models/sram_model.sv $(addprefix -v ,$(sort $(wildcard $(REPO)/tb/models/RM_*.v)))
SCAN_SIM = $(SIM_EXE) $(SCAN_SIM_OPTIONS) --top scan_shift_tb

# the SRAM models flag every BIST enable change, which shifting makes at random, so only the bench's lines are shown
# $(1) run name, $(2) defines, $(3) netlists, $(4) lengths
define scan_shift_run
	$(SCAN_SIM) $(2) $(3) tb/scan_shift_tb.sv +lengths=$(4) > $(SCAN)/$(1).log 2> $(SCAN)/$(1).err; \
	echo $$? > $(SCAN)/$(1).status; \
	grep -E "^chain|^SCAN SHIFT|^ERROR" $(SCAN)/$(1).log; tail -3 $(SCAN)/$(1).err
endef

# expected lengths from the map, in scan_in order
define scan_lengths
	awk -F'\t' '$$2 == "potoo_corr" && $$3 == "u_corr0" { printf "%x\n", $$5 }' $(SCAN_MAP) > $(SCAN)/corr_lengths.hex; \
	awk -F'\t' '$$1 ~ /^[0-9]+$$/ { print $$8, $$5 }' $(SCAN_MAP) | sort -n | \
	  awk '{ printf "%x\n", $$2 }' > $(SCAN)/top_lengths.hex
endef

scan-shift:
	@mkdir -p $(SCAN)
	@cd $(REPO); status=0; \
	$(scan_lengths); \
	$(call scan_shift_run,shift_corr,,$(SCAN_NETLIST_corr),$(SCAN)/corr_lengths.hex); \
	$(call scan_shift_run,shift_top,-DSCAN_TOP,$(SCAN_NETLIST_top) $(SCAN_NETLIST_corr),$(SCAN)/top_lengths.hex); \
	for run in shift_corr shift_top; do \
	  if [ "$$(cat $(SCAN)/$$run.status)" != 0 ] || ! grep -q "^SCAN SHIFT PASS" $(SCAN)/$$run.log; then \
	    echo "scan-shift: $$run failed"; status=1; fi; done; \
	exit $$status

# passes only when a run that reached its end fails on the broken chain
scan-shift-bad:
	@mkdir -p $(SCAN)
	@cd $(REPO); \
	$(scan_lengths); \
	sed -f tests/cases/scan_shift_bad/break_chain.sed $(SCAN_NETLIST_corr) > $(SCAN)/broken_corr.v; \
	if cmp -s $(SCAN_NETLIST_corr) $(SCAN)/broken_corr.v; then \
	  echo "scan-shift-bad: the sed script changed nothing in $(SCAN_NETLIST_corr)"; exit 1; fi; \
	$(call scan_shift_run,shift_bad,,$(SCAN)/broken_corr.v,$(SCAN)/corr_lengths.hex); \
	if [ "$$(cat $(SCAN)/shift_bad.status)" = 0 ]; then echo "scan-shift-bad: the simulation passed a broken chain"; exit 1; fi; \
	grep -q "^SCAN SHIFT FAIL: [0-9]* of" $(SCAN)/shift_bad.log || \
	  { echo "scan-shift-bad: the simulation failed, but not on a chain"; exit 1; }; \
	echo "scan-shift-bad: failed as it must"

# capture with each clock gate's enable stuck at 0, against a fault-free run of the same pattern; the
# gates are read from the netlists, and the registers of each level's core reset are named so that
# patterns which release that reset are tried first
SCAN_CAPTURE_SIM = $(SIM_EXE) $(SCAN_SIM_OPTIONS) --top scan_capture_tb
SCAN_CORE_RESETS ?= u_ingress.rst_n_q u_rst_core.stage2_q
SCAN_CAPTURE_OPTIONS ?= --seeds 64 --tries 12 --timeout 900 $(addprefix --core-reset ,$(SCAN_CORE_RESETS))
SCAN_CAPTURE_BAD := tests/cases/scan_capture_bad/sce_on_scan_mode.sed

# $(1) run name, $(2) top module, $(3) netlists, the level's first, $(4) lengths, $(5) more options
define scan_capture_run
	$(PYTHON) scripts/scan_capture --top $(2) $(addprefix --netlist ,$(3)) --lengths $(4) --work $(SCAN)/$(1) \
	  --sim "$(SCAN_CAPTURE_SIM) $(if $(filter potoo_rng,$(2)),-DSCAN_TOP) $(3) tb/scan_capture_tb.sv" \
	  $(SCAN_CAPTURE_OPTIONS) $(5) > $(SCAN)/$(1).txt; \
	echo $$? > $(SCAN)/$(1).status; cat $(SCAN)/$(1).txt
endef

# $(1) run name: passes only when it ran to its end and gave every gate equal chains
define scan_capture_expect_equal
	if [ "$$(cat $(SCAN)/$(1).status)" = 0 ]; then echo "$@: $(1) passed with SCE on scan_mode"; exit 1; fi; \
	grep -Eq "^SCAN CAPTURE FAIL: ([0-9]+) of \1 gates leave the unloaded chains unchanged" $(SCAN)/$(1).txt && \
	  ! grep -q "enable never 1" $(SCAN)/$(1).txt || \
	  { echo "$@: $(1) failed, but not on equal chains for every gate"; exit 1; }
endef

# $(1) netlist, $(2) its copy with every clock gate's SCE on scan_mode
define scan_capture_rewire
	sed -f $(SCAN_CAPTURE_BAD) $(1) > $(2); \
	gates=$$(grep -c "^ *sg13g2_slgcp_1 " $(2)); rewired=$$(grep -c "\.SCE(scan_mode)" $(2)); \
	if [ "$$gates" = 0 ] || [ "$$gates" != "$$rewired" ]; then \
	  echo "$@: $$rewired of $$gates clock gate cells rewired in $(2)"; exit 1; fi
endef

# $(1) partition netlist, $(2) run name: a map one flop longer than chain 0 must stop the first run there
define scan_capture_expect_short
	first=$$(head -1 $(SCAN)/corr_lengths.hex); \
	{ printf '%x\n' $$((0x$$first + 1)); tail -n +2 $(SCAN)/corr_lengths.hex; } > $(SCAN)/capture_bad/long_lengths.hex; \
	$(call scan_capture_run,$(2),potoo_corr,$(1),$(SCAN)/capture_bad/long_lengths.hex); \
	if [ "$$(cat $(SCAN)/$(2).status)" = 0 ]; then echo "$@: $(2) passed a chain shorter than the map"; exit 1; fi; \
	grep -q "SCAN CAPTURE FAIL: 1 of [0-9]* chains not of their mapped length" $(SCAN)/$(2).txt || \
	  { echo "$@: $(2) failed, but not on the length of chain 0"; exit 1; }
endef

scan-capture:
	@mkdir -p $(SCAN)
	@cd $(REPO); status=0; \
	$(scan_lengths); \
	$(call scan_capture_run,capture_corr,potoo_corr,$(SCAN_NETLIST_corr),$(SCAN)/corr_lengths.hex); \
	$(call scan_capture_run,capture_top,potoo_rng,$(SCAN_NETLIST_top) $(SCAN_NETLIST_corr),$(SCAN)/top_lengths.hex); \
	for run in capture_corr capture_top; do \
	  [ "$$(cat $(SCAN)/$$run.status)" = 0 ] || { echo "scan-capture: $$run failed"; status=1; }; done; \
	exit $$status

# the top's own gates only, since its partitions' are those of the partition run
scan-capture-bad:
	@mkdir -p $(SCAN)/capture_bad
	@cd $(REPO); \
	$(scan_lengths); \
	$(call scan_capture_rewire,$(SCAN_NETLIST_corr),$(SCAN)/capture_bad/corr.v); \
	$(call scan_capture_rewire,$(SCAN_NETLIST_top),$(SCAN)/capture_bad/top.v); \
	$(call scan_capture_run,capture_bad_corr,potoo_corr,$(SCAN)/capture_bad/corr.v,$(SCAN)/corr_lengths.hex); \
	$(call scan_capture_run,capture_bad_top,potoo_rng,$(SCAN)/capture_bad/top.v $(SCAN)/capture_bad/corr.v,$(SCAN)/top_lengths.hex,--own); \
	$(call scan_capture_expect_equal,capture_bad_corr); \
	$(call scan_capture_expect_equal,capture_bad_top); \
	$(call scan_capture_expect_short,$(SCAN_NETLIST_corr),capture_bad_short); \
	echo "scan-capture-bad: failed as it must"

# the placed partition, for a run without the routed levels
SCAN_PLACED_corr ?= build/corr/placed.v

scan-capture-placed: $(REPO)/$(SCAN_PLACED_corr)
	@mkdir -p $(SCAN)
	@cd $(REPO); \
	$(scan_lengths); \
	$(call scan_capture_run,capture_placed,potoo_corr,$(SCAN_PLACED_corr),$(SCAN)/corr_lengths.hex); \
	[ "$$(cat $(SCAN)/capture_placed.status)" = 0 ] || { echo "scan-capture-placed: failed"; exit 1; }

scan-capture-placed-bad: $(REPO)/$(SCAN_PLACED_corr)
	@mkdir -p $(SCAN)/capture_bad
	@cd $(REPO); \
	$(scan_lengths); \
	$(call scan_capture_rewire,$(SCAN_PLACED_corr),$(SCAN)/capture_bad/placed.v); \
	$(call scan_capture_run,capture_bad_placed,potoo_corr,$(SCAN)/capture_bad/placed.v,$(SCAN)/corr_lengths.hex); \
	$(call scan_capture_expect_equal,capture_bad_placed); \
	$(call scan_capture_expect_short,$(SCAN_PLACED_corr),capture_bad_placed_short); \
	echo "scan-capture-placed-bad: failed as it must"

# setup slack of every macro path at the slow corner, on the signed-off layouts
SRAM_MODES := --mode func --mode mbist
SRAM_SIGNOFF_corr ?= build/signoff_full_corr
SRAM_SIGNOFF_top ?= $(SIGNOFF_top)

sram-slack:
	@mkdir -p $(SCAN)/sram
	@cd $(REPO); status=0; \
	for level in corr top; do \
	  signoff=$(SRAM_SIGNOFF_corr); [ $$level = top ] && signoff=$(SRAM_SIGNOFF_top); \
	  $(PYTHON) scripts/sram_slack report --signoff $$signoff $(SRAM_MODES) --sta $(STA_EXE) --threads $(SCAN_THREADS) \
	    --work $(SCAN)/sram/$$level --out $(SCAN)/sram/$$level.tsv || status=1; done; \
	$(PYTHON) scripts/sram_slack check $(SRAM_MODES) $(SCAN)/sram/corr.tsv $(SCAN)/sram/top.tsv || status=1; \
	exit $$status

sram-slack-bad:
	@mkdir -p $(SCAN)
	@cd $(REPO); \
	if $(PYTHON) scripts/sram_slack check $(SRAM_MODES) tests/cases/sram_slack_bad/report.tsv > $(SCAN)/sram_bad.txt; then \
	  cat $(SCAN)/sram_bad.txt; echo "sram-slack-bad: the check passed a 0.3 ns path"; exit 1; fi; \
	cat $(SCAN)/sram_bad.txt; \
	grep -q "under 0.4 ns" $(SCAN)/sram_bad.txt || { echo "sram-slack-bad: the check failed, but not on slack"; exit 1; }; \
	echo "sram-slack-bad: failed as it must"
