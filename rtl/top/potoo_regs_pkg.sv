package potoo_regs_pkg;

  // register addresses
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h01;
  localparam logic [7:0] ADDR_CMD          = 8'h02;
  localparam logic [7:0] ADDR_STATUS       = 8'h03;
  localparam logic [7:0] ADDR_FLAGS        = 8'h04;
  localparam logic [7:0] ADDR_DWELL_LEN    = 8'h05;
  localparam logic [7:0] ADDR_BLK_COUNT    = 8'h06;
  localparam logic [7:0] ADDR_TBL_BLOCK    = 8'h07;
  localparam logic [7:0] ADDR_TBL_ADDR     = 8'h08;
  localparam logic [7:0] ADDR_TBL_WLO      = 8'h09;
  localparam logic [7:0] ADDR_TBL_WHI      = 8'h0A;
  localparam logic [7:0] ADDR_TBL_RLO      = 8'h0B;
  localparam logic [7:0] ADDR_TBL_RHI      = 8'h0C;
  localparam logic [7:0] ADDR_PEAK_POWER   = 8'h10;
  localparam logic [7:0] ADDR_PEAK_INDEX   = 8'h11;
  localparam logic [7:0] ADDR_TRACK_INDEX  = 8'h12;
  localparam logic [7:0] ADDR_LOCK_THRESH  = 8'h13;
  localparam logic [7:0] ADDR_DLL_GAIN     = 8'h14;
  localparam logic [7:0] ADDR_RNG_EPOCH    = 8'h15;
  localparam logic [7:0] ADDR_RNG_DELAY    = 8'h16;
  localparam logic [7:0] ADDR_DLL_EARLY    = 8'h17;
  localparam logic [7:0] ADDR_DLL_PROMPT   = 8'h18;
  localparam logic [7:0] ADDR_DLL_LATE     = 8'h19;
  localparam logic [7:0] ADDR_PASS_CYCLES  = 8'h1A;
  localparam logic [7:0] ADDR_TRACK_BASE   = 8'h1B;
  localparam logic [7:0] ADDR_MBIST_FAIL   = 8'h20;
  localparam logic [7:0] ADDR_MBIST_STAT   = 8'h21;
  localparam logic [7:0] ADDR_MBIST_CYCLES = 8'h22;

  // command codes
  localparam logic [3:0] CMD_DWELL_START = 4'd1;
  localparam logic [3:0] CMD_TRACK_START = 4'd2;
  localparam logic [3:0] CMD_STOP        = 4'd3;
  localparam logic [3:0] CMD_TBL_COMMIT  = 4'd4;
  localparam logic [3:0] CMD_MBIST_START = 4'd5;

  // identification
  localparam logic [15:0] ID_TAG     = 16'h504F;
  localparam logic [7:0]  ID_VERSION = 8'd2;

  // reset values
  localparam logic [7:0]  DWELL_LEN_RESET   = 8'd1;
  localparam logic [15:0] LOCK_THRESH_RESET = 16'h0100;
  localparam logic [3:0]  K1_RESET          = 4'd2;
  localparam logic [3:0]  K2_RESET          = 4'd6;

  // MODE values
  localparam logic [1:0] MODE_IDLE  = 2'd0;
  localparam logic [1:0] MODE_ARMED = 2'd1;
  localparam logic [1:0] MODE_ACQ   = 2'd2;
  localparam logic [1:0] MODE_TRACK = 2'd3;

endpackage
