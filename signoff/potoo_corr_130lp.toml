include = "signoff/potoo_corr_130lp.limits.toml"
design = "designs/potoo_corr.json"

[files]
synth = "build/corr/synth.v"
def = "build/corr/final.def"
gds = "build/corr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/potoo_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/potoo_corr_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/potoo_corr_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/sram_model.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_model.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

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

# The partition keeps scan_mode in its footprint, frozen since release 1.1, but its clock gates take
# their test enable from scan_en, so nothing inside reads it.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode stays a port of the frozen footprint, and since release 2.2 the partition's clock gates take their test enable from scan_en, so no cell of the partition reads it"

[decks]
density = true

[frozen]
start = "build/release_2_2/src/build/corr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the partition keeps the ports, pin shapes, pin order and outline of release 2.2's partition, whose layout it keeps, so that the chip takes it in release 2.2's place with no other change"
