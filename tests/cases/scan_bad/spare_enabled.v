// one chain of two flops, and a spare register whose scan enable is the shift enable
module potoo_corr (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q1;
 wire low;
 wire high;
 sg13g2_sdfrbpq_1 c0_f1 (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(scan_en), .Q(q1));
 sg13g2_sdfrbpq_1 c0_f2 (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(q1), .SCE(scan_en), .Q(scan_out[0]));
 sg13g2_tielo spare_g00_tielo_0 (.L_LO(low));
 sg13g2_tiehi spare_g00_tiehi_0 (.L_HI(high));
 sg13g2_sdfrbpq_1 spare_g00_sdff_0 (.CLK(clk), .D(low), .RESET_B(high), .SCD(low), .SCE(scan_en));
endmodule
