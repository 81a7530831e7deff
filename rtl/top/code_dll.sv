module code_dll
  import potoo_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             loop_init,
  input  logic [9:0]       init_phase,
  input  logic [3:0]       init_bin,
  input  logic [15:0]      init_base,
  input  logic             loop_stop,
  input  logic             pass_start,
  input  logic [15:0]      pass_block,
  input  logic             res_valid,
  input  logic [3:0][15:0] res_power,
  input  logic [3:0]       res_corr,
  input  logic [3:0]       res_bin,
  input  logic             res_done,
  input  logic             res_use,
  input  logic [3:0]       k1,
  input  logic [3:0]       k2,
  input  logic [15:0]      lock_thresh,
  output logic [3:0]       loop_pass,
  output logic [1:0]       loop_slip,
  output logic             loop_ready,
  output logic             rng_valid,
  output logic [15:0]      rng_epoch,
  output logic [15:0]      rng_chip,
  output logic [15:0]      rng_frac,
  output logic             rng_lock,
  output logic [15:0]      early,
  output logic [15:0]      prompt,
  output logic [15:0]      late
);

  localparam int PHASES = 4 * CORRELATORS;
  localparam logic signed [18:0] INDEX_MAX = 19'(PHASES - 2);
  localparam logic signed [18:0] SLIP_UP = 19'(2 * CORRELATORS + 1);
  localparam logic signed [18:0] SLIP_DOWN = 19'(2 * CORRELATORS - 2);

  typedef enum logic [4:0] {
    IDLE,
    INIT,
    INDEX_ROUND,
    INDEX_OFFSET,
    INDEX_CLAMP,
    INDEX_MAP,
    WAIT,
    DIV_INIT,
    DIV_STEP,
    DIV_SIGN,
    ERR_LO,
    ERR_HI,
    ERR_SUB,
    ERR_SUB_LO,
    ERR_SUB_HI,
    RATE,
    RATE_LO,
    RATE_HI,
    ESTIMATE,
    ESTIMATE_LO,
    ESTIMATE_HI,
    REPORT,
    DELAY_LO,
    DELAY_HI,
    DELAY,
    AHEAD_LO,
    AHEAD_HI,
    AHEAD_ROUND,
    AHEAD_OFFSET,
    SLIP
  } state_t;

  state_t             state;
  state_t             state_next;
  logic               gclk;
  logic               gate_en;
  logic               busy;
  logic               add_lo;
  logic               add_hi;

  logic [31:0]        delay;
  logic [31:0]        rate;
  logic [31:0]        error;
  logic signed [16:0] window_chips;
  logic signed [17:0] window;
  logic [3:0]         bin;
  logic [15:0]        epoch;
  logic signed [16:0] rounded;
  logic signed [16:0] distance;
  logic signed [18:0] offset;
  logic [5:0]         index;
  logic [16:0]        window_index;
  logic [1:0]         early_part;
  logic [3:0]         early_corr;
  logic [1:0]         prompt_part;
  logic [3:0]         prompt_corr;
  logic [1:0]         late_part;
  logic [3:0]         late_corr;
  logic [15:0]        early_power;
  logic [15:0]        prompt_power;
  logic [15:0]        late_power;
  logic               lock_prev;

  logic               negative;
  logic               zero_sum;
  logic [16:0]        divisor;
  logic [16:0]        remainder;
  logic [17:0]        trial;
  logic [14:0]        quotient;
  logic [3:0]         step;
  logic               first_step;

  logic [31:0]        acc;
  logic [31:0]        addend;
  logic               carry;
  logic [16:0]        sum_lo;
  logic [15:0]        sum_hi;

  function automatic logic [3:0] pass_of(input logic [9:0] phase);
    pass_of = 4'd0;
    for (int q = 1; q < 16; q++) begin
      if (int'(phase) >= q * PHASES) begin
        pass_of = 4'(q);
      end
    end
  endfunction

  function automatic logic [5:0] map_phase(input logic [5:0] t);
    logic [1:0] part;
    part = 2'd0;
    for (int p = 1; p < 4; p++) begin
      if (int'(t) >= p * CORRELATORS) begin
        part = 2'(p);
      end
    end
    map_phase = {part, 4'(int'(t) - int'(part) * CORRELATORS)};
  endfunction

  // the clock runs only while tracking has work for the loop
  assign busy = (state != IDLE) && (state != WAIT);
  assign gate_en = !rst_n || loop_init || loop_stop || pass_start || (res_use && (res_valid || res_done)) || busy;

  clk_gate u_clk_gate (
    .clk       (clk),
    .en        (gate_en),
    .test_en   (scan_en),
    .gclk      (gclk)
  );

  // the window always starts on a whole chip
  assign window = {window_chips, 1'b0};
  assign loop_ready = (state == WAIT);

  // D and W wrap at 2^16 chips, so only their 17-bit difference is read as signed
  assign distance = rounded - $signed(window[16:0]);

  always_comb begin
    state_next = state;
    if (loop_stop) begin
      state_next = IDLE;
    end else if (loop_init) begin
      state_next = INIT;
    end else begin
      case (state)
        IDLE:         state_next = IDLE;
        INIT:         state_next = INDEX_ROUND;
        INDEX_ROUND:  state_next = INDEX_OFFSET;
        INDEX_OFFSET: state_next = INDEX_CLAMP;
        INDEX_CLAMP:  state_next = INDEX_MAP;
        INDEX_MAP:    state_next = WAIT;
        WAIT:         state_next = (res_use && res_done) ? DIV_INIT : WAIT;
        DIV_INIT:     state_next = DIV_STEP;
        DIV_STEP:     state_next = (step == 4'd0) ? DIV_SIGN : DIV_STEP;
        DIV_SIGN:     state_next = ERR_LO;
        ERR_LO:       state_next = ERR_HI;
        ERR_HI:       state_next = ERR_SUB;
        ERR_SUB:      state_next = ERR_SUB_LO;
        ERR_SUB_LO:   state_next = ERR_SUB_HI;
        ERR_SUB_HI:   state_next = RATE;
        RATE:         state_next = RATE_LO;
        RATE_LO:      state_next = RATE_HI;
        RATE_HI:      state_next = ESTIMATE;
        ESTIMATE:     state_next = ESTIMATE_LO;
        ESTIMATE_LO:  state_next = ESTIMATE_HI;
        ESTIMATE_HI:  state_next = REPORT;
        REPORT:       state_next = DELAY_LO;
        DELAY_LO:     state_next = DELAY_HI;
        DELAY_HI:     state_next = DELAY;
        DELAY:        state_next = AHEAD_LO;
        AHEAD_LO:     state_next = AHEAD_HI;
        AHEAD_HI:     state_next = AHEAD_ROUND;
        AHEAD_ROUND:  state_next = AHEAD_OFFSET;
        AHEAD_OFFSET: state_next = SLIP;
        SLIP:         state_next = INDEX_ROUND;
        default:      state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // every sum is acc plus addend, one 16-bit half a cycle
  assign add_lo = (state == ERR_LO) || (state == ERR_SUB_LO) || (state == RATE_LO) ||
                  (state == ESTIMATE_LO) || (state == DELAY_LO) || (state == AHEAD_LO);
  assign add_hi = (state == ERR_HI) || (state == ERR_SUB_HI) || (state == RATE_HI) ||
                  (state == ESTIMATE_HI) || (state == DELAY_HI) || (state == AHEAD_HI);
  assign sum_lo = {1'b0, acc[15:0]} + {1'b0, addend[15:0]} + {16'd0, carry};
  assign sum_hi = acc[31:16] + addend[31:16] + {15'd0, carry};
  assign trial = first_step ? {1'b0, remainder} : {remainder, 1'b0};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acc <= 32'd0;
      carry <= 1'b0;
    end else if (add_lo) begin
      {carry, acc[15:0]} <= sum_lo;
    end else if (add_hi) begin
      acc[31:16] <= sum_hi;
      carry <= 1'b0;
    end else begin
      case (state)
        DIV_SIGN: begin
          acc <= {window_index, 15'd0};
          carry <= 1'b0;
        end
        ERR_SUB:   carry <= 1'b1;
        RATE:      acc <= rate;
        ESTIMATE:  acc <= delay;
        REPORT:    carry <= 1'b0;
        DELAY:     carry <= 1'b0;
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      loop_pass <= 4'd0;
      loop_slip <= 2'd0;
      delay <= 32'd0;
      rate <= 32'd0;
      error <= 32'd0;
      addend <= 32'd0;
      window_chips <= 17'sd0;
      bin <= 4'd0;
      epoch <= 16'd0;
      rounded <= 17'sd0;
      offset <= 19'sd0;
      index <= 6'd1;
      window_index <= 17'd0;
      early_part <= 2'd0;
      early_corr <= 4'd0;
      prompt_part <= 2'd0;
      prompt_corr <= 4'd0;
      late_part <= 2'd0;
      late_corr <= 4'd0;
      early_power <= 16'd0;
      prompt_power <= 16'd0;
      late_power <= 16'd0;
      negative <= 1'b0;
      zero_sum <= 1'b0;
      divisor <= 17'd0;
      remainder <= 17'd0;
      quotient <= 15'd0;
      step <= 4'd0;
      first_step <= 1'b0;
      rng_valid <= 1'b0;
      rng_epoch <= 16'd0;
      rng_chip <= 16'd0;
      rng_frac <= 16'd0;
      rng_lock <= 1'b0;
      lock_prev <= 1'b0;
      early <= 16'd0;
      prompt <= 16'd0;
      late <= 16'd0;
    end else begin
      rng_valid <= 1'b0;

      if (pass_start) begin
        epoch <= pass_block;
        early_power <= 16'd0;
        prompt_power <= 16'd0;
        late_power <= 16'd0;
      end

      if (loop_stop) begin
        rng_lock <= 1'b0;
        lock_prev <= 1'b0;
      end else if (loop_init) begin
        loop_pass <= pass_of(init_phase);
        loop_slip <= 2'd0;

        // delay and window take the base in the same cycle, so a later write cannot set them apart
        delay <= {init_base + 16'(init_phase[9:1]), init_phase[0], 15'd0};
        window_chips <= 17'(init_base) + 17'(pass_of(init_phase)) * 17'(PHASES / 2);
        rate <= 32'd0;
        bin <= init_bin;
        rng_lock <= 1'b0;
        lock_prev <= 1'b0;
      end else begin
        case (state)
          // prompt index for the next tracked pass
          INDEX_ROUND: begin
            rounded <= $signed(delay[31:15]) + $signed({16'd0, delay[14]});
          end

          INDEX_OFFSET: begin
            offset <= 19'(distance);
          end

          INDEX_CLAMP: begin
            if (offset < 19'sd1) begin
              index <= 6'd1;
            end else if (offset > INDEX_MAX) begin
              index <= 6'(PHASES - 2);
            end else begin
              index <= offset[5:0];
            end
          end

          INDEX_MAP: begin
            {early_part, early_corr} <= map_phase(index - 6'd1);
            {prompt_part, prompt_corr} <= map_phase(index);
            {late_part, late_corr} <= map_phase(index + 6'd1);
            window_index <= 17'(window + 18'(index));
          end

          // early, prompt and late bins from the result stream
          WAIT: begin
            if (res_use && res_valid && res_bin == bin) begin
              if (res_corr == early_corr) begin
                early_power <= res_power[early_part];
              end
              if (res_corr == prompt_corr) begin
                prompt_power <= res_power[prompt_part];
              end
              if (res_corr == late_corr) begin
                late_power <= res_power[late_part];
              end
            end
          end

          // r = (L - E) * 2^14 / (L + E), one quotient bit a cycle
          DIV_INIT: begin
            negative <= late_power < early_power;
            remainder <= (late_power < early_power) ? 17'(early_power - late_power) : 17'(late_power - early_power);
            divisor <= 17'(early_power) + 17'(late_power);
            zero_sum <= (early_power == 16'd0) && (late_power == 16'd0);
            quotient <= 15'd0;
            step <= 4'd14;
            first_step <= 1'b1;
          end

          DIV_STEP: begin
            if (trial >= {1'b0, divisor}) begin
              remainder <= 17'(trial - {1'b0, divisor});
              quotient <= {quotient[13:0], 1'b1};
            end else begin
              remainder <= trial[16:0];
              quotient <= {quotient[13:0], 1'b0};
            end
            step <= step - 4'd1;
            first_step <= 1'b0;
          end

          // e = (W + i) * 2^15 + r - D
          DIV_SIGN: begin
            if (zero_sum) begin
              addend <= 32'd0;
            end else if (negative) begin
              addend <= 32'(-$signed({1'b0, quotient}));
            end else begin
              addend <= {17'd0, quotient};
            end
          end

          ERR_SUB: begin
            addend <= ~delay;
          end

          // R = R + (e >>> K2)
          RATE: begin
            error <= acc;
            addend <= $signed(acc) >>> k2;
          end

          // estimate D + (e >>> K1) for this block, reported before R moves it on to the next
          ESTIMATE: begin
            rate <= acc;
            addend <= $signed(error) >>> k1;
          end

          REPORT: begin
            addend <= rate;
            rng_valid <= 1'b1;
            rng_epoch <= epoch;
            rng_chip <= acc[31:16];
            rng_frac <= acc[15:0];
            // lock needs this update and the one before it in the same run at or above the threshold
            rng_lock <= (prompt_power >= lock_thresh) && lock_prev;
            lock_prev <= prompt_power >= lock_thresh;
            early <= early_power;
            prompt <= prompt_power;
            late <= late_power;
          end

          // D = estimate + R
          DELAY: begin
            delay <= acc;
            addend <= rate;
            window_chips <= window_chips + 17'($signed(loop_slip));
          end

          // slip for the next pass from D + R against its window
          AHEAD_ROUND: begin
            rounded <= $signed(acc[31:15]) + $signed({16'd0, acc[14]});
          end

          AHEAD_OFFSET: begin
            offset <= 19'(distance);
          end

          SLIP: begin
            if (offset > SLIP_UP) begin
              loop_slip <= 2'b01;
            end else if (offset < SLIP_DOWN) begin
              loop_slip <= 2'b11;
            end else begin
              loop_slip <= 2'b00;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

endmodule
