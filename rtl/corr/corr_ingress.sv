module corr_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [3:0]  smp_i0,
  input  logic [3:0]  smp_q0,
  input  logic [3:0]  smp_i1,
  input  logic [3:0]  smp_q1,
  input  logic        seed_load,
  input  logic [47:0] seed_state,
  input  logic        ctl_start,
  input  logic [3:0]  ctl_pass,
  input  logic        ctl_first,
  input  logic        ctl_last,
  input  logic [1:0]  ctl_slip,
  input  logic        bist_start,
  output logic        rst_n_q,
  output logic        smp_valid_q,
  output logic [3:0]  smp_i0_q,
  output logic [3:0]  smp_q0_q,
  output logic [3:0]  smp_i1_q,
  output logic [3:0]  smp_q1_q,
  output logic        seed_load_q,
  output logic [47:0] seed_state_q,
  output logic        ctl_start_q,
  output logic [3:0]  ctl_pass_q,
  output logic        ctl_first_q,
  output logic        ctl_last_q,
  output logic [1:0]  ctl_slip_q,
  output logic        bist_start_q
);

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // strobes
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      smp_valid_q <= 1'b0;
      seed_load_q <= 1'b0;
      ctl_start_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      seed_load_q <= seed_load;
      ctl_start_q <= ctl_start;
      bist_start_q <= bist_start;
    end
  end

  // data
  always_ff @(posedge clk) begin
    smp_i0_q <= smp_i0;
    smp_q0_q <= smp_q0;
    smp_i1_q <= smp_i1;
    smp_q1_q <= smp_q1;
    seed_state_q <= seed_state;
    ctl_pass_q <= ctl_pass;
    ctl_first_q <= ctl_first;
    ctl_last_q <= ctl_last;
    ctl_slip_q <= ctl_slip;
  end

endmodule
