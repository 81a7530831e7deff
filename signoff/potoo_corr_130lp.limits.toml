# potoo_corr_130lp: the correlator partition of the 130 MHz grade with its power recovered, placed four times in potoo_rng_130lp
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # twice the 16,000-cell estimate

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the top's drop adds to it

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # partition grid

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.692              # 130 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "die_area_um2"
max = 1624000                  # outline at 52% utilization (cells and macros over the core), 1.3:1, 10 um margin

[[goal]]
figure = "power_mw"
max = 17.0                     # workload power at the typical corner: 15% below release 2.1's 20.01 mW
