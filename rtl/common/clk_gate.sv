module clk_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_mode,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (scan_mode),
    .GCLK (gclk)
  );

endmodule
