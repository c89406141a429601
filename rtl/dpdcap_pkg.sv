package dpdcap_pkg;

  // lag correlators per channel, set from the first synthesis (2, 4 or 8)
  localparam int NUM_CORRELATORS = 2;

endpackage
