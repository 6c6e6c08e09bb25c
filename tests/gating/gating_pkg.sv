package gating_pkg;

  // Output tiles completed, for the steady part of a run
  int unsigned tile_ends = 0;

endpackage
