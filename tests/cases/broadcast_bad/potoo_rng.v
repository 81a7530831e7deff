// written by hand after the synthesized top, cut down to one bank and one sample bit, with a broadcast register added between the capture register and the partition pins
module potoo_rng(clk, rd_addr, rd_issue);
  input clk;
  input [1:0] rd_addr;
  input rd_issue;
  wire \u_smp_buffer.u_buf0.addr_q[0] ;
  wire \u_smp_buffer.u_buf0.addr_q[1] ;
  wire \u_smp_buffer.u_buf0.read_done_q ;
  wire [31:0] \u_smp_buffer.u_buf0.macro_dout ;
  wire \u_smp_buffer.u_buf0.dout[0] ;
  wire \u_smp_bcast.smp_i0[0] ;
  wire _00_;
  wire _01_;
  wire _02_;
  sg13g2_tiehi _03_ (
    .L_HI(_00_)
  );
  sg13g2_dfrbpq_1 \u_smp_buffer.u_buf0.addr_q[0]$_DFF_P_  (
    .Q(\u_smp_buffer.u_buf0.addr_q[0] ),
    .CLK(clk),
    .D(rd_addr[0]),
    .RESET_B(_00_)
  );
  sg13g2_dfrbpq_1 \u_smp_buffer.u_buf0.addr_q[1]$_DFF_P_  (
    .Q(\u_smp_buffer.u_buf0.addr_q[1] ),
    .CLK(clk),
    .D(rd_addr[1]),
    .RESET_B(_00_)
  );
  sg13g2_dfrbpq_1 \u_smp_buffer.u_buf0.read_done_q$_DFF_P_  (
    .Q(\u_smp_buffer.u_buf0.read_done_q ),
    .CLK(clk),
    .D(rd_issue),
    .RESET_B(_00_)
  );
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_smp_buffer.u_buf0.u_macro  (
    .A_CLK(clk),
    .A_DLY(_00_),
    .A_MEN(_00_),
    .A_REN(_00_),
    .A_WEN(1'b0),
    .A_ADDR({ 7'b0000000, \u_smp_buffer.u_buf0.addr_q[1] , \u_smp_buffer.u_buf0.addr_q[0]  }),
    .A_DOUT(\u_smp_buffer.u_buf0.macro_dout )
  );
  sg13g2_mux2_1 _04_ (
    .A0(\u_smp_buffer.u_buf0.dout[0] ),
    .A1(\u_smp_buffer.u_buf0.macro_dout [0]),
    .S(\u_smp_buffer.u_buf0.read_done_q ),
    .X(_01_)
  );
  sg13g2_dfrbpq_1 \u_smp_buffer.u_buf0.dout[0]$_DFF_P_  (
    .Q(\u_smp_buffer.u_buf0.dout[0] ),
    .CLK(clk),
    .D(_01_),
    .RESET_B(_00_)
  );
  sg13g2_buf_2 _05_ (
    .A(\u_smp_buffer.u_buf0.dout[0] ),
    .X(_02_)
  );
  sg13g2_dfrbpq_1 \u_smp_bcast.smp_i0[0]$_DFF_P_  (
    .Q(\u_smp_bcast.smp_i0[0] ),
    .CLK(clk),
    .D(_02_),
    .RESET_B(_00_)
  );
  potoo_corr u_corr0 (
    .clk(clk),
    .smp_i0({ 3'b000, \u_smp_bcast.smp_i0[0]  })
  );
endmodule
