package psc_step_pkg;

  // issue interval of the hardened tile, chosen at the first synthesis by cell count
  localparam int ISSUE_INTERVAL = 3;

  localparam int ADD_LATENCY = 3;
  localparam int MUL_LATENCY = 3;

  // lane latency from operands to result: b w, a - b w, y + drift, + m n
  localparam int LANE_LATENCY = MUL_LATENCY + 3 * ADD_LATENCY;

  // operand capture, the lane, one cycle for each further slot and the output register
  function automatic int step_latency(int step_ii);
    return LANE_LATENCY + step_ii + 1;
  endfunction

endpackage
