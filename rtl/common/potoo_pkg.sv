package potoo_pkg;

  // correlators in one partition (12, 14 or 16)
  localparam int CORRELATORS = 12;

  // pass and segment sizes
  localparam int PASS_PAIRS = 1024;
  localparam int SEGMENT_PAIRS = 64;
  localparam int SEGMENTS = 16;
  localparam int BINS = 16;

  // twiddle factors T[e] = round(1024 cos(2 pi e / 16)) - j round(1024 sin(2 pi e / 16))
  function automatic logic signed [11:0] twiddle_re(input logic [3:0] e);
    case (e)
      4'd0: return 12'sd1024;
      4'd1: return 12'sd946;
      4'd2: return 12'sd724;
      4'd3: return 12'sd392;
      4'd4: return 12'sd0;
      4'd6: return -12'sd724;
      4'd9: return -12'sd946;
      default: return 12'sd0;
    endcase
  endfunction

  function automatic logic signed [11:0] twiddle_im(input logic [3:0] e);
    case (e)
      4'd0: return 12'sd0;
      4'd1: return -12'sd392;
      4'd2: return -12'sd724;
      4'd3: return -12'sd946;
      4'd4: return -12'sd1024;
      4'd6: return -12'sd724;
      4'd9: return 12'sd392;
      default: return 12'sd0;
    endcase
  endfunction

endpackage
