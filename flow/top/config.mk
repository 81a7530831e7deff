export DESIGN_NAME = potoo_rng
export PLATFORM = ihp-sg13g2

export FLOW_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PARTITION_VIEWS ?= $(WORK_HOME)/../corr/views
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# synthesis, with the partition as a hardened block
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/$(DESIGN_NAME).v
export SDC_FILE ?= $(FLOW_DIR)/../constraints/potoo_rng.sdc
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_VIEWS)/potoo_corr.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(PARTITION_VIEWS)/potoo_corr_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(PARTITION_VIEWS)/potoo_corr_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan: four partitions in a row over the south spine
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/top/outline.tcl
export PARTITION_CHANNEL = 30
export EDGE_BAND = 40
export SPINE_HEIGHT = 340
export OUTLINE_MARGIN = 10
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/top/floorplan.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros: partitions north, SRAMs mirrored at the centre of the south edge
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/top/macros.tcl
export SRAM_GAP = 40
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# placement, with the top's own scan chains, seven on clk and one on hk_clk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk 7 hk_clk 1
export SCAN_MAX_LENGTH = 360
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
