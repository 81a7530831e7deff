module code_gen
  import potoo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    seed_load,
  input  logic [47:0]             seed_state,
  input  logic                    start,
  input  logic [1:0]              slip,
  input  logic                    pair_valid,
  output logic [CORRELATORS/2:0]  window,
  output logic [47:0]             seed_next,
  output logic                    seed_next_valid
);

  localparam int FILL = CORRELATORS / 2;

  logic [47:0]     seed_hold;
  logic [47:0]     state;
  logic [47:0]     state_step;
  logic [FILL-1:0] history;
  logic [3:0]      fill_count;
  logic [10:0]     steps_left;
  logic [10:0]     steps_total;
  logic            step;
  logic            capture;

  assign state_step = {state[46:0], state[47] ^ state[46] ^ state[20] ^ state[19]};
  assign step = (fill_count != 4'd0) | pair_valid;
  assign capture = step & (steps_left == 11'd1);

  // chips g[n] to g[n + C/2] for the pair in the ingress register
  assign window = {state[47], history};

  // write-back point: 1024 - slip steps after the load
  always_comb begin
    case (slip)
      2'b01: steps_total = 11'd1023;
      2'b11: steps_total = 11'd1025;
      default: steps_total = 11'd1024;
    endcase
  end

  always_ff @(posedge clk) begin
    if (seed_load) begin
      seed_hold <= seed_state;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      state <= seed_hold;
    end else if (step) begin
      state <= state_step;
      history <= {state[47], history[FILL-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 4'd0;
      steps_left <= 11'd0;
      seed_next_valid <= 1'b0;
    end else begin
      seed_next_valid <= capture;
      if (start) begin
        fill_count <= 4'(FILL);
        steps_left <= steps_total;
      end else begin
        if (fill_count != 4'd0) begin
          fill_count <= fill_count - 4'd1;
        end
        if (step && steps_left != 11'd0) begin
          steps_left <= steps_left - 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      seed_next <= state_step;
    end
  end

endmodule
