include = "signoff/potoo_rng_130lp.limits.toml"
design = "design.json"

# partition views, which an early run can replace with -D corr_views=DIR
[vars]
corr_views = "build/corr/views"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# The top holds over 10,000 cells, so its whole run leaves out the kit's extra DRC rules, as a
# release does. They run on the same GDS in `make drc-extras-top`, whose configuration is this one
# without its extra_rules line and with more patience.
[decks]
density = true
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/potoo_rng_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/potoo_rng_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/potoo_rng_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/sram_model.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/sram_model.sv", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_model.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_model.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "potoo_corr"
lef = "$corr_views/potoo_corr.lef"
gds = "build/corr/final.gds"
report = "build/signoff_full_corr_130lp/report.json"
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
reason = "held from the core acknowledge until the request falls, through a core reset too, and loaded in hk_clk only once the synchronized acknowledge is high"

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
start = "build/release_2_2/src/build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top of release 2.3 keeps the ports, pin shapes, pin order and outline of release 2.2's top, so that the chip takes it in release 2.2's place with only new timing views and parasitics"
