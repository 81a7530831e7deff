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
# edge bands and spine wide enough that global route leaves no overflow at the telemetry
# stations or between the SRAMs and the partitions
export EDGE_BAND = 50
export SPINE_HEIGHT = 360
export OUTLINE_MARGIN = 10
# south ports in groups by interface, each port on four Metal2 tracks of the edge
export PIN_TRACKS = 4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/top/floorplan.tcl
# the ports where release 1.0 has them (generated from its layout by scripts/pin_positions)
export PIN_POSITIONS = $(FLOW_DIR)/top/pins_release_1_0.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl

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

# before the design repair, the SRAMs' capture registers beside their macros' data pins, and the sample
# broadcast and the code-state table's seed state: a buffer a side at the driver, then a repeater every
# 600 um along the spine, 15 um under the partitions' pins (doc/plan.rst, "SRAM read margin" and
# "Sample broadcast")
export PRE_RESIZE_TCL = $(FLOW_DIR)/top/pre_resize.tcl
export CAPTURE_MACROS = RM_IHPSG13_*
export CAPTURE_OFFSET = 15
export BROADCAST_PINS = smp_* seed_state*
export BROADCAST_BUFFER = sg13g2_buf_8
export BROADCAST_SPACING = 600
export BROADCAST_OFFSET = 15

# spare cells for a metal-only fix, in groups placed with the rest at detailed placement: every standard
# cell within SPARE_RADIUS um of a group on the routed layout (doc/plan.rst, "Spare cells"); the groups
# also cover points along the long nets, where repair adds buffers after the groups are placed
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/top/spares.tcl
export SPARE_RADIUS = 200
export SPARE_PLACE_RADIUS = 175
export SPARE_TIE_FANOUT = 7
export SPARE_CLOCK = clk
export SPARE_COVER_LENGTH = 200
export SPARE_COVER_STEP = 50
export SPARE_COVER_HALO = 10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# design rules with room for the extracted wires, which load the spine's long nets a fifth more
# than the estimates do
export CAP_MARGIN = 25
export SLEW_MARGIN = 20

# clock tree, leaves within the fanout limit of 8: each clock gate copied for each group of its registers
# and moved among them, SRAM clocks, functional and BIST, 0.95 ns ahead of their wrapper registers, and
# each partition balanced with the top's registers by the insertion of its view's registers
# (doc/plan.rst, "SRAM clock lead" and "Top clock tree")
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets -max_skew 0.25
export PRE_CTS_TCL = $(FLOW_DIR)/top/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_DIR)/top/cts_repair.tcl
export MACRO_CLOCK_LEAD = 0.95
export MACRO_CLOCK_BUFFER = sg13g2_buf_8
export MACRO_CLOCK_BUFFER_DELAY = 0.15
export MACRO_CLOCK_WIRE_DELAY = 0.0002
export MACRO_HOLD_UNCERTAINTY = 0.05
export CLOCK_GATE_CELLS = sg13g2_slgcp_1
export CLOCK_GATE_DISTANCE = 50
export CLOCK_GATE_GROUP_LINK = 250
export CLOCK_GATE_CLONE_DISTANCE = 500
export PARTITION_MASTER = potoo_corr
export PARTITION_REGISTER_INSERTION = 1.58
export CLOCK_BALANCE_TOLERANCE = 0.03
export CLOCK_BALANCE_BUFFER = sg13g2_buf_4
export CLOCK_BALANCE_MAX_BUFFERS = 8
export CLOCK_MAX_FANOUT = 8
export CLOCK_SPLIT_BUFFER = sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
# setup repair margin for the flow-to-sign-off gap, the router's extraction and the fill (doc/plan.rst,
# "Top clock tree")
export SETUP_SLACK_MARGIN = 0.6
export REPAIR_MAX_TRANSITION = 0.8
export HOLD_SLACK_MARGIN = 0.3

# global route, with antenna diodes at the partitions' pins, and a design repair after its timing repair
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.1

# fill with decap cells first, as in the partition, and the GDS of the SRAMs and of the routed partition
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(WORK_HOME)/../corr/final.gds

# metal fill in the routed database, Metal2 to TopMetal2 on the kit's filler datatype, before the
# final extraction and the GDS (doc/plan.rst, "Metal fill"); the rules, flow/fill.json, go to
# FILL_CONFIG on the flow's command line, since the platform's settings would replace them here
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/fill_keepout.tcl
