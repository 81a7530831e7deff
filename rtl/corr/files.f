rtl/corr/corr_ingress.sv
rtl/corr/pass_sequencer.sv
rtl/corr/code_gen.sv
rtl/corr/correlator.sv
rtl/corr/seg_store.sv
rtl/corr/fft16.sv
rtl/corr/power_accum.sv
rtl/corr/potoo_corr.sv
