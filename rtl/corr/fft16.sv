module fft16
  import potoo_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               start_half,
  input  logic [3:0]         start_pass,
  input  logic               start_first,
  input  logic               start_last,
  output logic               busy,
  output logic               b_men,
  output logic [8:0]         b_addr,
  input  logic [31:0]        b_dout,
  output logic               x_valid,
  output logic signed [15:0] x_re,
  output logic signed [15:0] x_im,
  output logic [3:0]         x_corr,
  output logic [3:0]         x_bin,
  output logic               x_final,
  output logic [3:0]         pass,
  output logic               first,
  output logic               last
);

  typedef logic signed [13:0] part_t;

  // multiply by (-j)^turn
  function automatic logic signed [27:0] rotate(input part_t re, input part_t im, input logic [1:0] turn);
    case (turn)
      2'd1: return {im, -re};
      2'd2: return {-re, -im};
      2'd3: return {-im, re};
      default: return {re, im};
    endcase
  endfunction

  // read sequencer, one correlator every 32 cycles
  logic       issuing;
  logic       half;
  logic [3:0] read_corr;
  logic [4:0] read_phase;
  logic [1:0] read_m1;
  logic [1:0] read_m2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      read_corr <= 4'd0;
      read_phase <= 5'd0;
      b_men <= 1'b0;
    end else begin
      b_men <= issuing & ~read_phase[4];
      if (start) begin
        issuing <= 1'b1;
        read_corr <= 4'd0;
        read_phase <= 5'd0;
      end else if (issuing) begin
        read_phase <= read_phase + 5'd1;
        if (&read_phase) begin
          read_corr <= read_corr + 4'd1;
          if (read_corr == 4'(CORRELATORS - 1)) begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  // segment m = 4 m1 + m2, read in the order m2, then m1
  always_ff @(posedge clk) begin
    b_addr <= {half, read_phase[1:0], read_phase[3:2], read_corr};
    read_m1 <= read_phase[1:0];
    read_m2 <= read_phase[3:2];
  end

  always_ff @(posedge clk) begin
    if (start) begin
      half <= start_half;
      pass <= start_pass;
      first <= start_first;
      last <= start_last;
    end
  end

  // align the tags with the capture register of the read port
  logic [2:0]       tag_valid;
  logic [2:0][1:0]  tag_m1;
  logic [2:0][1:0]  tag_m2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], b_men};
    end
  end

  always_ff @(posedge clk) begin
    tag_m1 <= {tag_m1[1:0], read_m1};
    tag_m2 <= {tag_m2[1:0], read_m2};
  end

  // first radix-4 stage over m1
  part_t           seg_re;
  part_t           seg_im;
  logic [1:0]      in_m1;
  logic [1:0]      in_m2;
  part_t [3:0]     y_re;
  part_t [3:0]     y_im;
  logic            y_done;
  logic [1:0]      y_m2;

  assign seg_re = 14'(signed'(b_dout[11:0]));
  assign seg_im = 14'(signed'(b_dout[27:16]));
  assign in_m1 = tag_m1[2];
  assign in_m2 = tag_m2[2];

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      for (int d1 = 0; d1 < 4; d1++) begin
        logic signed [27:0] term;
        term = rotate(seg_re, seg_im, 2'(in_m1 * 2'(d1)));
        y_re[d1] <= (in_m1 == 2'd0 ? 14'sd0 : y_re[d1]) + term[27:14];
        y_im[d1] <= (in_m1 == 2'd0 ? 14'sd0 : y_im[d1]) + term[13:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_done <= 1'b0;
    end else begin
      y_done <= tag_valid[2] & (&in_m1);
    end
  end

  always_ff @(posedge clk) begin
    y_m2 <= in_m2;
  end

  // hold Y[m2][0..3] while the multiplier takes them in turn
  part_t [3:0]     hold_re;
  part_t [3:0]     hold_im;
  logic            mul_active;
  logic [1:0]      mul_d1;
  logic [1:0]      mul_m2;

  always_ff @(posedge clk) begin
    if (y_done) begin
      hold_re <= y_re;
      hold_im <= y_im;
      mul_m2 <= y_m2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_active <= 1'b0;
      mul_d1 <= 2'd0;
    end else if (y_done) begin
      mul_active <= 1'b1;
      mul_d1 <= 2'd0;
    end else if (mul_active) begin
      mul_d1 <= mul_d1 + 2'd1;
      if (&mul_d1) begin
        mul_active <= 1'b0;
      end
    end
  end

  // twiddle select
  logic                sel_valid;
  part_t               sel_y_re;
  part_t               sel_y_im;
  logic signed [11:0]  sel_t_re;
  logic signed [11:0]  sel_t_im;
  logic [1:0]          sel_m2;
  logic [1:0]          sel_d1;
  logic [3:0]          exponent;

  assign exponent = 4'(mul_m2) * 4'(mul_d1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= mul_active;
    end
  end

  always_ff @(posedge clk) begin
    sel_y_re <= hold_re[mul_d1];
    sel_y_im <= hold_im[mul_d1];
    sel_t_re <= twiddle_re(exponent);
    sel_t_im <= twiddle_im(exponent);
    sel_m2 <= mul_m2;
    sel_d1 <= mul_d1;
  end

  // partial products, each twiddle split into a signed upper and an unsigned lower six bits
  logic                prod_valid;
  logic [1:0]          prod_m2;
  logic [1:0]          prod_d1;
  logic signed [19:0]  rr_high;
  logic signed [20:0]  rr_low;
  logic signed [19:0]  ii_high;
  logic signed [20:0]  ii_low;
  logic signed [19:0]  ri_high;
  logic signed [20:0]  ri_low;
  logic signed [19:0]  ir_high;
  logic signed [20:0]  ir_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= sel_valid;
    end
  end

  logic signed [5:0]   t_re_high;
  logic signed [6:0]   t_re_low;
  logic signed [5:0]   t_im_high;
  logic signed [6:0]   t_im_low;

  assign t_re_high = sel_t_re[11:6];
  assign t_re_low = {1'b0, sel_t_re[5:0]};
  assign t_im_high = sel_t_im[11:6];
  assign t_im_low = {1'b0, sel_t_im[5:0]};

  always_ff @(posedge clk) begin
    rr_high <= sel_y_re * t_re_high;
    rr_low <= sel_y_re * t_re_low;
    ii_high <= sel_y_im * t_im_high;
    ii_low <= sel_y_im * t_im_low;
    ri_high <= sel_y_re * t_im_high;
    ri_low <= sel_y_re * t_im_low;
    ir_high <= sel_y_im * t_re_high;
    ir_low <= sel_y_im * t_re_low;
    prod_m2 <= sel_m2;
    prod_d1 <= sel_d1;
  end

  // Z = (Y T + 512) >> 10, stored as Z[m2][d1]
  logic signed [27:0] z_re_full;
  logic signed [27:0] z_im_full;
  part_t [15:0]       z_re;
  part_t [15:0]       z_im;

  assign z_re_full = (28'(rr_high) <<< 6) + 28'(rr_low) - (28'(ii_high) <<< 6) - 28'(ii_low) + 28'sd512;
  assign z_im_full = (28'(ri_high) <<< 6) + 28'(ri_low) + (28'(ir_high) <<< 6) + 28'(ir_low) + 28'sd512;

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      z_re[{prod_m2, prod_d1}] <= z_re_full[23:10];
      z_im[{prod_m2, prod_d1}] <= z_im_full[23:10];
    end
  end

  // output sequencer, starts once Z[3][0] is written
  logic       out_active;
  logic [3:0] out_bin;
  logic [3:0] out_corr;
  logic       out_final;

  assign out_final = (out_corr == 4'(CORRELATORS - 1)) && (&out_bin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_bin <= 4'd0;
      out_corr <= 4'd0;
    end else begin
      if (start) begin
        out_corr <= 4'd0;
      end else if (out_active && (&out_bin)) begin
        out_corr <= out_corr + 4'd1;
      end
      if (prod_valid && prod_m2 == 2'd3 && prod_d1 == 2'd0) begin
        out_active <= 1'b1;
        out_bin <= 4'd0;
      end else if (out_active) begin
        out_bin <= out_bin + 4'd1;
        if (&out_bin) begin
          out_active <= 1'b0;
        end
      end
    end
  end

  // second radix-4 stage over m2: X[d1 + 4 d2] = sum of Z[m2][d1] (-j)^(m2 d2)
  logic              term_valid;
  logic [3:0]        term_bin;
  logic [3:0]        term_corr;
  logic              term_final;
  part_t [3:0]       term_re;
  part_t [3:0]       term_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= out_active;
    end
  end

  always_ff @(posedge clk) begin
    for (int m2 = 0; m2 < 4; m2++) begin
      logic signed [27:0] term;
      term = rotate(z_re[{2'(m2), out_bin[1:0]}], z_im[{2'(m2), out_bin[1:0]}], 2'(2'(m2) * out_bin[3:2]));
      term_re[m2] <= term[27:14];
      term_im[m2] <= term[13:0];
    end
    term_bin <= out_bin;
    term_corr <= out_corr;
    term_final <= out_final;
  end

  logic               pair_valid;
  logic [3:0]         pair_bin;
  logic [3:0]         pair_corr;
  logic               pair_final;
  logic signed [14:0] pair_re [2];
  logic signed [14:0] pair_im [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_re[0] <= 15'(term_re[0]) + 15'(term_re[1]);
    pair_im[0] <= 15'(term_im[0]) + 15'(term_im[1]);
    pair_re[1] <= 15'(term_re[2]) + 15'(term_re[3]);
    pair_im[1] <= 15'(term_im[2]) + 15'(term_im[3]);
    pair_bin <= term_bin;
    pair_corr <= term_corr;
    pair_final <= term_final;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_final <= 1'b0;
    end else begin
      x_valid <= pair_valid;
      x_final <= pair_valid & pair_final;
    end
  end

  always_ff @(posedge clk) begin
    x_re <= 16'(pair_re[0]) + 16'(pair_re[1]);
    x_im <= 16'(pair_im[0]) + 16'(pair_im[1]);
    x_bin <= pair_bin;
    x_corr <= pair_corr;
  end

  // the clock stays on until the last bin has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (x_final) begin
      busy <= 1'b0;
    end
  end

endmodule
