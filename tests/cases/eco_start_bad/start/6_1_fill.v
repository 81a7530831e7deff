// from build/top/results/ihp-sg13g2/potoo_rng/base/6_1_fill.odb
module potoo_rng (flag);
 output flag;

 wire flag_q;

 sg13g2_dfrbpq_1 u_flag_reg (.Q(flag_q));
 sg13g2_buf_1 u_flag_buf (.A(flag_q),
    .X(flag));
endmodule
