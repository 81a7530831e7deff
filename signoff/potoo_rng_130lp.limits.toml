# potoo_rng_130lp: the acquisition and tracking channel of the 130 MHz grade with its power recovered, with four potoo_corr_130lp partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the top's own 14,000-cell estimate

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; each partition's drop adds to it

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.692           # crossings between hk_clk and clk, and the asynchronous resets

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

[[timing.clock]]
name = ["hk_clk"]
modes = ["func", "mbist", "shift"]
period_ns = 40.0               # housekeeping clock, 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["smp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]          # from the down-converter

[[timing.port]]
name = ["rng_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.9]         # range and lock to baseband

[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 18.0]         # register port, against hk_clk
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["tlm_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.8]          # telemetry frame bus from data handling

[[timing.port]]
name = ["tlm_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.3]         # telemetry frame bus to the downlink modulator

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_max_pass_cycles"
max = 1088                     # one pass of four times CORRELATORS code phases

[[goal]]
figure = "bench_max_mbist_cycles"
max = 25000                    # March C- on all 15 macros

[[goal]]
figure = "bench_max_tlm_cycles"
max = 7                        # telemetry crossing fixed by the modulator's framing

[[goal]]
figure = "die_area_um2"
max = 9046000                  # four partitions at their 52% outline in a row, channels, edge bands and spine

[[goal]]
figure = "power_mw"
max = 80.0                     # workload power at the typical corner, each partition at its own run: 15.7% below release 2.1's 94.95 mW
