module power_accum (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               x_valid,
  input  logic signed [15:0] x_re,
  input  logic signed [15:0] x_im,
  input  logic [3:0]         x_corr,
  input  logic [3:0]         x_bin,
  input  logic               x_final,
  input  logic [3:0]         pass,
  input  logic               first,
  input  logic               last,
  output logic               bank0_men,
  output logic               bank1_men,
  output logic               bank_wen,
  output logic               bank_ren,
  output logic [8:0]         bank_addr,
  output logic [63:0]        bank_din,
  input  logic [63:0]        bank0_dout,
  input  logic [63:0]        bank1_dout,
  output logic               res_valid,
  output logic [15:0]        res_power,
  output logic [3:0]         res_pass,
  output logic [3:0]         res_corr,
  output logic [3:0]         res_bin,
  output logic               res_done
);

  // clock gates
  // The stage registers load only while a bin is in flight. Between transforms their inputs
  // may still move, but nothing reads a stage whose valid is low.
  logic        half_valid;
  logic        sum_valid;
  logic        low_valid;
  logic        p_valid;
  logic [3:0]  p_bin;
  logic        write_pending;
  logic [1:0]  res_left;
  logic        pipe_clk;
  logic        word_clk;
  logic        old_clk;
  logic        res_clk;

  clk_gate u_pipe_gate (
    .clk     (clk),
    .en      (x_valid | half_valid | sum_valid | low_valid | p_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (pipe_clk)
  );

  clk_gate u_word_gate (
    .clk     (clk),
    .en      (p_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  clk_gate u_old_gate (
    .clk     (clk),
    .en      ((p_valid & (p_bin[1:0] == 2'd2)) | ~rst_n),
    .test_en (test_en),
    .gclk    (old_clk)
  );

  clk_gate u_res_gate (
    .clk     (clk),
    .en      (write_pending | (res_left != 2'd0) | ~rst_n),
    .test_en (test_en),
    .gclk    (res_clk)
  );

  // squares from 8-bit halves: X = 256 a + b, X^2 = 65536 a^2 + 512 a b + b^2
  logic [3:0]         half_corr;
  logic [3:0]         half_bin;
  logic               half_final;
  logic [15:0]        aa_re;
  logic [15:0]        aa_im;
  logic signed [16:0] ab_re;
  logic signed [16:0] ab_im;
  logic [15:0]        bb_re;
  logic [15:0]        bb_im;
  logic signed [7:0]  a_re;
  logic signed [7:0]  a_im;
  logic signed [8:0]  b_re;
  logic signed [8:0]  b_im;

  assign a_re = x_re[15:8];
  assign a_im = x_im[15:8];
  assign b_re = {1'b0, x_re[7:0]};
  assign b_im = {1'b0, x_im[7:0]};

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= x_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    aa_re <= a_re * a_re;
    aa_im <= a_im * a_im;
    ab_re <= a_re * b_re;
    ab_im <= a_im * b_im;
    bb_re <= x_re[7:0] * x_re[7:0];
    bb_im <= x_im[7:0] * x_im[7:0];
    half_corr <= x_corr;
    half_bin <= x_bin;
    half_final <= x_final;
  end

  logic [3:0]         sum_corr;
  logic [3:0]         sum_bin;
  logic               sum_final;
  logic [16:0]        sum_aa;
  logic signed [17:0] sum_ab;
  logic [16:0]        sum_bb;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= half_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    sum_aa <= 17'(aa_re) + 17'(aa_im);
    sum_ab <= 18'(ab_re) + 18'(ab_im);
    sum_bb <= 17'(bb_re) + 17'(bb_im);
    sum_corr <= half_corr;
    sum_bin <= half_bin;
    sum_final <= half_final;
  end

  logic [3:0]         low_corr;
  logic [3:0]         low_bin;
  logic               low_final;
  logic [16:0]        low_aa;
  logic signed [27:0] low_sum;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
    end else begin
      low_valid <= sum_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    low_sum <= (28'(sum_ab) <<< 9) + 28'(signed'({1'b0, sum_bb}));
    low_aa <= sum_aa;
    low_corr <= sum_corr;
    low_bin <= sum_bin;
    low_final <= sum_final;
  end

  // P = min((Xre^2 + Xim^2) >> 12, 65535)
  logic [3:0]         p_corr;
  logic               p_final;
  logic [15:0]        p_power;
  logic signed [33:0] energy;

  assign energy = (34'(signed'({1'b0, low_aa})) <<< 16) + 34'(low_sum);

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= low_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    p_power <= (energy[33:28] != 6'd0) ? 16'hffff : energy[27:12];
    p_corr <= low_corr;
    p_bin <= low_bin;
    p_final <= low_final;
  end

  // read-modify-write of one bank word for every four bins
  logic [63:0] p_word;
  logic        write_final;
  logic [3:0]  write_corr;
  logic [1:0]  write_quad;
  logic [8:0]  read_addr;
  logic [8:0]  write_addr;
  logic        read_request;
  logic [63:0] old_word;
  logic [63:0] new_word;
  logic        bank_high;
  logic        overwrite;

  // The read is issued one stage ahead of the first bin of the word and the bank select gets
  // a register of its own, so the write-back path holds only the add and the clamp.
  assign read_addr = {pass[2:0], low_corr, low_bin[3:2]};
  assign write_addr = {pass[2:0], write_corr, write_quad};
  assign read_request = low_valid & (low_bin[1:0] == 2'd0) & ~first;

  always_ff @(posedge old_clk) begin
    old_word <= bank_high ? bank1_dout : bank0_dout;
  end

  // local copies of the pass flags, settled long before the first bin
  always_ff @(posedge clk) begin
    bank_high <= pass[3];
    overwrite <= first;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [16:0] total;
      total = 17'(old_word[16 * lane +: 16]) + 17'(p_word[16 * lane +: 16]);
      if (overwrite) begin
        new_word[16 * lane +: 16] = p_word[16 * lane +: 16];
      end else begin
        new_word[16 * lane +: 16] = total[16] ? 16'hffff : total[15:0];
      end
    end
  end

  assign bank0_men = ~pass[3] & (read_request | write_pending);
  assign bank1_men = pass[3] & (read_request | write_pending);
  assign bank_wen = write_pending;
  assign bank_ren = read_request;
  assign bank_addr = write_pending ? write_addr : read_addr;
  assign bank_din = new_word;

  always_ff @(posedge word_clk) begin
    p_word <= {p_power, p_word[63:16]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_final <= 1'b0;
    end else begin
      write_pending <= p_valid & (&p_bin[1:0]);
      write_final <= p_valid & (&p_bin[1:0]) & p_final;
    end
  end

  always_ff @(posedge pipe_clk) begin
    write_corr <= p_corr;
    write_quad <= p_bin[3:2];
  end

  // result stream on the last block of a dwell, four bins per word
  logic [47:0] res_hold;
  logic [2:0]  done_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_left <= 2'd0;
      done_delay <= 3'd0;
      res_done <= 1'b0;
    end else begin
      if (write_pending && last) begin
        res_valid <= 1'b1;
        res_left <= 2'd3;
      end else if (res_left != 2'd0) begin
        res_valid <= 1'b1;
        res_left <= res_left - 2'd1;
      end else begin
        res_valid <= 1'b0;
      end
      if (write_final) begin
        done_delay <= 3'd4;
      end else if (done_delay != 3'd0) begin
        done_delay <= done_delay - 3'd1;
      end
      res_done <= (done_delay == 3'd1);
    end
  end

  always_ff @(posedge res_clk) begin
    if (write_pending) begin
      res_power <= new_word[15:0];
      res_hold <= new_word[63:16];
      res_pass <= pass;
      res_corr <= write_corr;
      res_bin <= {write_quad, 2'd0};
    end else if (res_left != 2'd0) begin
      res_power <= res_hold[15:0];
      res_hold <= {16'd0, res_hold[47:16]};
      res_bin <= res_bin + 4'd1;
    end
  end

endmodule
