export DESIGN_NAME = potoo_corr
export PLATFORM = ihp-sg13g2

export FLOW_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# synthesis
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/$(DESIGN_NAME).v
export SDC_FILE ?= $(FLOW_DIR)/../constraints/potoo_corr.sdc
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan: outline from the netlist at 52 percent, 1.3 times as wide as tall,
# until DIE_AREA and CORE_AREA set here freeze it
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/corr/outline.tcl
export OUTLINE_UTILIZATION = 0.52
export OUTLINE_ASPECT = 1.3
export OUTLINE_MARGIN = 10
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/corr/floorplan.tcl
export TLM_PIN_PITCH = 1.92
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros: the stack of bank 0, the channel, bank 1 and the segment store
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/corr/macros.tcl
export BANK_CHANNEL = 140
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/corr/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# placement, with the scan chains stitched after a first pass and kept under 360 flops,
# so that ECO flops fit under the limit of 400
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk 10
export SCAN_MAX_LENGTH = 360
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
