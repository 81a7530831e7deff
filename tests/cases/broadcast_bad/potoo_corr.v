// written by hand after the synthesized partition, cut down to the ingress register of one sample bit and the accumulators of two correlators
module potoo_corr(clk, smp_i0);
  input clk;
  input [3:0] smp_i0;
  wire \u_ingress.smp_i0_q[0] ;
  wire \g_corr[0].u_correlator.acc_i[0] ;
  wire \g_corr[1].u_correlator.acc_i[0] ;
  wire _00_;
  wire _01_;
  wire _02_;
  sg13g2_tiehi _03_ (
    .L_HI(_00_)
  );
  sg13g2_dfrbpq_1 \u_ingress.smp_i0_q[0]$_DFF_P_  (
    .Q(\u_ingress.smp_i0_q[0] ),
    .CLK(clk),
    .D(smp_i0[0]),
    .RESET_B(_00_)
  );
  sg13g2_xor2_1 _04_ (
    .A(\g_corr[0].u_correlator.acc_i[0] ),
    .B(\u_ingress.smp_i0_q[0] ),
    .X(_01_)
  );
  sg13g2_dfrbpq_1 \g_corr[0].u_correlator.acc_i[0]$_SDFFE_PP0P_  (
    .Q(\g_corr[0].u_correlator.acc_i[0] ),
    .CLK(clk),
    .D(_01_),
    .RESET_B(_00_)
  );
  sg13g2_xor2_1 _05_ (
    .A(\g_corr[1].u_correlator.acc_i[0] ),
    .B(\u_ingress.smp_i0_q[0] ),
    .X(_02_)
  );
  sg13g2_dfrbpq_1 \g_corr[1].u_correlator.acc_i[0]$_SDFFE_PP0P_  (
    .Q(\g_corr[1].u_correlator.acc_i[0] ),
    .CLK(clk),
    .D(_02_),
    .RESET_B(_00_)
  );
endmodule
