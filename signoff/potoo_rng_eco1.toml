# release 1.2: release 1.1's top with the lock qualification and ID version 2, made in metal on its
# spare cells by flow/eco.tcl of its own commit, against the patched RTL and testbench in its
# worktree's build/eco/src
include = "signoff/potoo_rng.limits.toml"
design = "build/release_1_2/designs/potoo_rng_eco1.json"

# partition views, which an early run can replace with -D corr_views=DIR
[vars]
release = "build/release_1_2/src"
corr_views = "build/release_1_2/src/build/corr/views"

[files]
synth = "$release/build/eco/synth.v"
def = "$release/build/eco/final.def"
gds = "$release/build/eco/final.gds"

# As at the top, the whole run leaves out the kit's extra DRC rules, which run on the same GDS in
# `make drc-extras-top`.
[decks]
density = true
extra_rules = false

[[mode]]
name = "func"
sdc = ["$release/constraints/potoo_rng_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$release/constraints/potoo_rng_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["$release/constraints/potoo_rng_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$release/tb/models/sram_model.sv", "$release/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["$release/tb/models/sram_model.sv", "$release/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$release/tb/models/sram_model.sv", "$release/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$release/tb/models/sram_model.sv", "$release/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "potoo_corr"
lef = "$corr_views/potoo_corr.lef"
gds = "$release/build/corr/final.gds"
report = "$release/build/signoff_full_corr/report.json"
lib = { slow = "$corr_views/potoo_corr_slow.lib", typical = "$corr_views/potoo_corr_typ.lib", fast = "$corr_views/potoo_corr_fast.lib" }

# functional ports in shift keep their functional budgets
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["rng_*"]
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["tlm_in*"]
modes = ["shift"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = ["tlm_out*"]
modes = ["shift"]
output_ns = [0.0, 4.3]

# scan ports outside shift keep the shift share of the period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_hk*"]
reason = "the request level enters clk through the two flops of u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_core*", "u_rst_core.stage2_q*"]
reason = "the acknowledge level and the core reset status enter hk_clk through u_ack_sync and u_core_ready"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we*", "u_reg_port.hold_addr*", "u_reg_port.hold_wdata*"]
reason = "held from the request until the acknowledge falls, and read in clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_core*", "u_reg_port.err_core*"]
reason = "held from the core acknowledge until the request falls or a core reset clears them, and loaded in hk_clk only once the synchronized acknowledge is high"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hk_rst_n"]
modes = ["func"]
reason = "each reset input reaches only its own synchronizer, u_rst_core or u_rst_hk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hk_rst_n"]
modes = ["mbist"]
reason = "MBIST holds scan_mode at 0, so each reset input reaches only its own synchronizer as in func"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift rst_n still reaches only its own synchronizer, u_rst_core, which the chains pass through with scan_en"

[[crossing]]
scheme = "other"
from = ["hk_rst_n"]
modes = ["shift"]
reason = "in shift scan_mode bypasses u_rst_hk, so hk_rst_n clears the housekeeping registers directly from the tester, which holds it steady while the chains shift and capture"

[frozen]
start = "$release/build/release_1_1/top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
# the layers that stay as released: the ECO rewires on Metal1 to Metal5 and Via1 to Via4, and
# clears and refills metal fill on Metal2 to Metal5 around the changed nets
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 changes the function of release 1.1's top in metal alone, on spare cells already placed, so that the base layers, ports, pins and outline of release 1.1 are kept"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
