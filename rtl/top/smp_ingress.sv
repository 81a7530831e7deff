module smp_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic        ingress_en,
  input  logic [1:0]  buf_hold,
  output logic        wr_en,
  output logic        wr_buf,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        blk_done,
  output logic        blk_dropped,
  output logic        blk_buf,
  output logic [15:0] blk_num,
  output logic [15:0] blk_count
);

  logic        port_valid;
  logic [3:0]  port_i;
  logic [3:0]  port_q;
  logic        enable_last;
  logic        take;
  logic [1:0]  slot;
  logic [8:0]  word;
  logic [23:0] held_samples;
  logic        fill_buf;
  logic        block_end;
  logic        other_held;
  logic        start;

  logic        sample_clk;
  logic        slot_clk;
  logic        count_clk;
  logic        block_clk;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_i <= 4'd0;
      port_q <= 4'd0;
    end else begin
      port_valid <= smp_valid;
      port_i <= smp_i;
      port_q <= smp_q;
    end
  end

  assign take = port_valid & ingress_en;
  assign wr_en = take & (slot == 2'd3);
  assign wr_buf = fill_buf;
  assign wr_addr = word;
  assign wr_data = {port_q, port_i, held_samples};
  assign block_end = wr_en & (word == 9'd511);
  assign other_held = fill_buf ? buf_hold[0] : buf_hold[1];
  assign start = ingress_en && !enable_last;

  // samples shift in from the top, which leaves the first of a word in bits 7:0
  clk_gate u_sample_gate (
    .clk     (clk),
    .en      (take || !rst_n),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      held_samples <= 24'd0;
    end else begin
      held_samples <= {port_q, port_i, held_samples[23:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
    end else begin
      enable_last <= ingress_en;
    end
  end

  // slot and word
  // The ingress clears them on every cycle with ingress_en low, but only the first such cycle
  // can change them, so the gate opens on that one alone.
  clk_gate u_slot_gate (
    .clk     (clk),
    .en      (take || (enable_last && !ingress_en) || !rst_n),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
      word <= 9'd0;
    end else if (!ingress_en) begin
      slot <= 2'd0;
      word <= 9'd0;
    end else begin
      slot <= slot + 2'd1;
      if (wr_en) begin
        word <= word + 9'd1;
      end
    end
  end

  // block count and buffer
  clk_gate u_count_gate (
    .clk     (clk),
    .en      (start || block_end || !rst_n),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      fill_buf <= 1'b0;
      blk_count <= 16'd0;
    end else if (start) begin
      fill_buf <= buf_hold[0];
      blk_count <= 16'd0;
    end else begin
      blk_count <= blk_count + 16'd1;
      if (!other_held) begin
        fill_buf <= ~fill_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_done <= 1'b0;
    end else begin
      blk_done <= block_end;
    end
  end

  // block completion
  clk_gate u_block_gate (
    .clk     (clk),
    .en      (block_end || !rst_n),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      blk_dropped <= 1'b0;
      blk_buf <= 1'b0;
      blk_num <= 16'd0;
    end else begin
      blk_dropped <= other_held;
      blk_buf <= fill_buf;
      blk_num <= blk_count;
    end
  end

endmodule
