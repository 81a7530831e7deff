`timescale 1ns/1ps

// The simulator's SAIF counts a bit whose first value is 1 as a toggle from 0. A run with
// +saif_start=FILE ends just after that first dump, so that scripts/saif_activity can take those
// toggles back out of the run with +saif=FILE.
module activity_dump;

  string path;

  initial begin
    #0.001;
    if ($value$plusargs("saif=%s", path)) begin
      $dumpfile(path);
      $dumpvars;
    end else if ($value$plusargs("saif_start=%s", path)) begin
      $dumpfile(path);
      $dumpvars;
      #0.001;
      $finish;
    end
  end

endmodule

`ifdef ACTIVITY_BENCH
bind `ACTIVITY_BENCH activity_dump u_activity_dump();
`endif
