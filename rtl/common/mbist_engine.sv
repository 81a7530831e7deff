module mbist_engine #(
  parameter int               PORTS  = 1,
  parameter logic [PORTS-1:0] SWEEP2 = '0,
  parameter logic [PORTS-1:0] SHORT  = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             start,
  output logic             done,
  output logic [PORTS-1:0] fail,
  output logic [PORTS-1:0] bist_en,
  output logic [PORTS-1:0] bist_men,
  output logic [PORTS-1:0] bist_wen,
  output logic [PORTS-1:0] bist_ren,
  output logic [8:0]       bist_addr,
  output logic             bist_bg,
  output logic             bist_expect,
  output logic [PORTS-1:0] bist_check,
  input  logic [PORTS-1:0] bist_mismatch
);

  typedef enum logic [2:0] {
    IDLE,
    RAMP,
    OPS,
    TAIL,
    DRAIN
  } phase_t;

  localparam logic TWO_SWEEPS = |SWEEP2;

  phase_t           phase;
  logic             sweep;
  logic [2:0]       element;
  logic [8:0]       addr;
  logic             second_op;
  logic [1:0]       count;
  logic             down;
  logic             next_down;
  logic             two_ops;
  logic             last_op;
  logic             last_addr;
  logic             op_read;
  logic             op_value;
  logic [PORTS-1:0] sweep_ports;
  logic [PORTS-1:0] addr_ports;
  logic [PORTS-1:0] check_d1;
  logic [PORTS-1:0] check_d2;
  logic             expect_d1;
  logic             expect_d2;

  // The engine stops while idle. Every register holds in IDLE, since the pins and the compare
  // strobes have drained by the end of DRAIN, so a refused or absent start needs no edge.
  logic gclk;

  clk_gate u_clk_gate (
    .clk     (clk),
    .en      (start | (phase != IDLE) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // March C- element decode
  assign down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign last_op = !two_ops || second_op;
  assign last_addr = down ? (addr == 9'd0) : (addr == 9'd511);
  assign op_read = two_ops ? !second_op : (element == 3'd5);

  always_comb begin
    case (element)
      3'd1: op_value = second_op;
      3'd2: op_value = !second_op;
      3'd3: op_value = second_op;
      3'd4: op_value = !second_op;
      default: op_value = 1'b0;
    endcase
  end

  // ports of the current sweep, and those deep enough for the address
  assign sweep_ports = sweep ? SWEEP2 : ~SWEEP2;
  assign addr_ports = sweep_ports & ~(SHORT & {PORTS{addr[8]}});

  // sequencer
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= IDLE;
      sweep <= 1'b0;
      element <= 3'd0;
      addr <= 9'd0;
      second_op <= 1'b0;
      count <= 2'd0;
      done <= 1'b0;
    end else if (start) begin
      phase <= RAMP;
      sweep <= 1'b0;
      element <= 3'd0;
      addr <= 9'd0;
      second_op <= 1'b0;
      count <= 2'd1;
      done <= 1'b0;
    end else begin
      case (phase)
        RAMP: begin
          if (count == 2'd0) begin
            phase <= OPS;
          end else begin
            count <= count - 2'd1;
          end
        end

        OPS: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_addr) begin
              addr <= down ? addr - 9'd1 : addr + 9'd1;
            end else if (element == 3'd5) begin
              phase <= TAIL;
              count <= 2'd1;
            end else begin
              element <= element + 3'd1;
              addr <= next_down ? 9'd511 : 9'd0;
            end
          end
        end

        TAIL: begin
          if (count != 2'd0) begin
            count <= count - 2'd1;
          end else if (TWO_SWEEPS && !sweep) begin
            phase <= RAMP;
            sweep <= 1'b1;
            element <= 3'd0;
            addr <= 9'd0;
            count <= 2'd1;
          end else begin
            phase <= DRAIN;
            count <= 2'd3;
          end
        end

        DRAIN: begin
          if (count != 2'd0) begin
            count <= count - 2'd1;
          end else begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // memory pins, one cycle after the sequencer
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bist_en <= '0;
      bist_men <= '0;
      bist_wen <= '0;
      bist_ren <= '0;
      bist_addr <= 9'd0;
      bist_bg <= 1'b0;
    end else begin
      bist_en <= (phase == RAMP || phase == OPS || phase == TAIL) ? sweep_ports : '0;
      bist_men <= (phase == OPS) ? addr_ports : '0;
      bist_wen <= (phase == OPS && !op_read) ? addr_ports : '0;
      bist_ren <= (phase == OPS && op_read) ? addr_ports : '0;
      bist_addr <= addr;
      bist_bg <= op_value;
    end
  end

  // compare strobe, aligned with the word in the wrapper's capture register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      check_d1 <= '0;
      check_d2 <= '0;
      bist_check <= '0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      check_d1 <= bist_ren;
      check_d2 <= check_d1;
      bist_check <= check_d2;
      expect_d1 <= bist_bg;
      expect_d2 <= expect_d1;
      bist_expect <= expect_d2;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else begin
      fail <= fail | bist_mismatch;
    end
  end

endmodule
