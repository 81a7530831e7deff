`timescale 1ns/1ps

package sram_model_pkg;

  // set by the bench once the core reset has reached every wrapper
  bit reset_settled;

  // set by the bench once the core reset has been applied, since a random start state means nothing before it
  bit reset_seen;

  int failures;

  // the bench watches the count, so a failure here ends the run like one of its own
  function automatic void report(string message);
    $display("BENCH FAIL: %s", message);
    failures++;
  endfunction

  // true when every part of the pattern, split at '*', occurs in order in the name
  function automatic bit name_matches(string name, string pattern);
    int from;
    int start;
    string part;
    if (pattern.len() == 0) begin
      return 0;
    end
    from = 0;
    start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern[i] == "*") begin
        if (i > start) begin
          part = pattern.substr(start, i - 1);
          from = find(name, part, from);
          if (from < 0) begin
            return 0;
          end
          from = from + part.len();
        end
        start = i + 1;
      end
    end
    return 1;
  endfunction

  function automatic int find(string name, string part, int from);
    for (int i = from; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

endpackage
