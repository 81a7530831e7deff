# sed script for the routed partition netlist: ties SCD of u_code_gen.seed_next[5], the first flop of chain 3, to 0
/^ sg13g2_sdfrbpq_[12] \\u_code_gen\.seed_next\[5\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
