# release 2.1's partition at 130 MHz, from its worktree
include = "signoff/potoo_corr_130.limits.toml"
design = "build/release_2_1/designs/potoo_corr.json"

[vars]
release = "build/release_2_1/src"

[files]
synth = "$release/build/corr/synth.v"
def = "$release/build/corr/final.def"
gds = "$release/build/corr/final.gds"

[[mode]]
name = "func"
sdc = ["$release/constraints/potoo_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$release/constraints/potoo_corr_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["$release/constraints/potoo_corr_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$release/tb/models/sram_model.sv", "$release/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$release/tb/models/sram_model.sv", "$release/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# port budgets, one set for all four instances
[[timing.port]]
name = ["rst_n", "smp_*", "seed_*", "ctl_*", "res_*", "bist_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tlm_in*"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["tlm_out*"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.076]
output_ns = [0.0, 5.076]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"

[decks]
density = true

[frozen]
start = "build/release_1_2/src/build/corr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 130 MHz partition keeps the ports, pin shapes, pin order and outline of release 1.1's partition, which release 1.2 carries unchanged, so that the chip can take either grade in the same place"
