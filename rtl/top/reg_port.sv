module reg_port (
  input  logic        hk_clk,
  input  logic        hk_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        access_valid,
  output logic        access_we,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_err,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    HK_IDLE,
    HK_WAIT,
    HK_ACK
  } hk_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  hk_state_t   hk_state;
  logic        req_hk;
  logic        ack_hk;
  logic        core_ready;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;

  core_state_t core_state;
  logic        req_core;
  logic        req_sync_rst_n;
  logic        ack_core;
  logic        err_core;
  logic [31:0] rdata_core;
  logic        answer_clk;

  // housekeeping side

  // these synchronizers ignore hk_rst_n, to show the true core state to the first request after a housekeeping reset
  sync_2ff u_core_ready (
    .clk   (hk_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_ready)
  );

  sync_2ff u_ack_sync (
    .clk   (hk_clk),
    .rst_n (1'b1),
    .d     (ack_core),
    .q     (ack_hk)
  );

  // held without reset because a housekeeping reset must not change a transfer the core is carrying out
  always_ff @(posedge hk_clk) begin
    if (hk_state == HK_IDLE && reg_req && !ack_hk && core_ready) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      hk_state <= HK_IDLE;
      req_hk <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      case (hk_state)
        // a stale acknowledge from before a housekeeping reset must fall first
        HK_IDLE: begin
          if (reg_req && !ack_hk) begin
            if (core_ready) begin
              req_hk <= 1'b1;
              hk_state <= HK_WAIT;
            end else begin
              reg_ack <= 1'b1;
              reg_err <= 1'b1;
              reg_rdata <= 32'd0;
              hk_state <= HK_ACK;
            end
          end
        end

        HK_WAIT: begin
          if (!core_ready) begin
            req_hk <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= 1'b1;
            reg_rdata <= 32'd0;
            hk_state <= HK_ACK;
          end else if (ack_hk) begin
            req_hk <= 1'b0;
            reg_ack <= 1'b1;
            reg_err <= err_core;
            reg_rdata <= rdata_core;
            hk_state <= HK_ACK;
          end
        end

        HK_ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            hk_state <= HK_IDLE;
          end
        end

        default: begin
          hk_state <= HK_IDLE;
        end
      endcase
    end
  end

  // the core reset comes from a scan flop, so scan mode holds it off this synchronizer, or shift data would clear the chain
  assign req_sync_rst_n = rst_n | scan_mode;

  // one core access for each rising request
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (req_sync_rst_n),
    .d     (req_hk),
    .q     (req_core)
  );

  assign access_valid = (core_state == CORE_IDLE) && req_core;
  assign access_we = hold_we;
  assign access_addr = hold_addr;
  assign access_wdata = hold_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      ack_core <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_core) begin
            core_state <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (access_done) begin
            ack_core <= 1'b1;
            core_state <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (!req_core) begin
            ack_core <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // answer held for the housekeeping side
  // A core reset neither opens this gate nor clears the answer, because the housekeeping side may
  // still load it under an acknowledge synchronized before the reset.
  clk_gate u_answer_gate (
    .clk     (clk),
    .en      (core_state == CORE_BUSY && access_done && rst_n),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    err_core <= access_err;
    rdata_core <= access_rdata;
  end

endmodule
