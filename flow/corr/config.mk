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

# floorplan: outline from the netlist at 52 percent, 1.3 times as wide as tall, as release 1.0
# derived it, frozen here so that either grade fits the same place in the chip
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/corr/outline.tcl
export DIE_AREA = 0 0 1421.76 1103.76
export CORE_AREA = 10.08 11.34 1411.68 1092.42
export OUTLINE_UTILIZATION = 0.52
export OUTLINE_ASPECT = 1.3
export OUTLINE_MARGIN = 10
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/corr/floorplan.tcl
export TLM_PIN_PITCH = 1.92
# the ports where release 1.1 has them (generated from its layout by scripts/pin_positions)
export PIN_POSITIONS = $(FLOW_DIR)/corr/pins_release_1_1.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

# macros: the stack of bank 0, the channel, bank 1 and the segment store
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/corr/macros.tcl
export BANK_CHANNEL = 140
# the store stands a row below bank 1, because the two macros' Metal4 supply straps reach
# their edges at different pitches and short VDD to VSS where they abut
export STORE_GAP = 3.78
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

# spare cells for a metal-only fix, in groups placed with the rest at detailed placement: every standard
# cell within SPARE_RADIUS um of a group on the routed layout (doc/plan.rst, "Spare cells")
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_RADIUS = 200
export SPARE_PLACE_RADIUS = 175
export SPARE_TIE_FANOUT = 7
export SPARE_CLOCK = clk
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree, leaves within the fanout limit of 8, each clock gate among its registers, SRAM clocks
# 0.9 ns ahead of their wrapper registers
# (doc/plan.rst, "SRAM clock lead")
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets -max_skew 0.25
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export MACRO_CLOCK_LEAD = 0.9
export MACRO_CLOCK_BUFFER = sg13g2_buf_8
export MACRO_CLOCK_BUFFER_DELAY = 0.15
export MACRO_CLOCK_WIRE_DELAY = 0.0002
export MACRO_HOLD_UNCERTAINTY = 0.15
export CLOCK_GATE_CELLS = sg13g2_slgcp_1
export CLOCK_GATE_DISTANCE = 50
export CLOCK_MAX_FANOUT = 8
export CLOCK_SPLIT_BUFFER = sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
# repair leaves room for the fill, which costs up to 0.16 ns at sign-off
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1

# global route, with antenna diodes at the input pins, and Metal2 kept the emptiest
# because it carries most of the pin access
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# fill with decap cells first, which break no Metal1 spacing beside any cell of the library
# (decap DRC 01), and the SRAMs' GDS
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# metal fill in the routed database, Metal2 to TopMetal2 on the kit's filler datatype, before the
# final extraction and the GDS (doc/plan.rst, "Metal fill"); the rules, flow/fill.json, go to
# FILL_CONFIG on the flow's command line, since the platform's settings would replace them here
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/fill_keepout.tcl
export FILL_TM2_BANDS = 28.72 37.8 4.3
