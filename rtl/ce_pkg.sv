// Shared sizes, beat kinds and number formats of the channel re-estimator.
package ce_pkg;

  // TILE GEOMETRY
  localparam int RB_PER_TILE  = 3;
  localparam int SC_PER_RB    = 12;
  localparam int SC_PER_TILE  = RB_PER_TILE * SC_PER_RB;     // 36
  localparam int SYMBOLS      = 14;
  localparam int RE_PER_TILE  = SC_PER_TILE * SYMBOLS;       // 504
  localparam int LAYERS       = 2;
  localparam int PARTS        = 4;
  localparam int ANT_PER_PART = 4;

  // SIZING
  localparam int LANES        = 2;                           // lanes per partition, 2 or 4
  localparam int ENGINES      = LANES / 2;
  localparam int GROUPS       = ANT_PER_PART / LANES;        // antenna groups a lane serves in turn

  // BEAT COUNTS A TILE
  localparam int GRID_BEATS   = RE_PER_TILE / 2;             // 252
  localparam int SOFT_BEATS   = 32;
  localparam int PRIOR_BEATS  = 42;
  localparam int LANE_CYCLES  = RE_PER_TILE * LAYERS * GROUPS;   // 2016 at two lanes
  localparam int OUT_BEATS    = 672;

  // s_axis_tuser
  localparam int KIND_GRID    = 0;
  localparam int KIND_SOFT    = 1;
  localparam int KIND_PRIOR   = 2;
  localparam int KIND_CONFIG  = 3;

  // NUMBER FORMATS
  localparam int UF_BIAS      = 48;                          // uf16 value = (1 + f/1024) * 2^(e - 48)
  localparam int XF_MANT      = 18;                          // internal float mantissa, MSB explicit
  localparam int ACC_W        = 32;                          // lane accumulator, Q18
  localparam int NORM_W       = 21;                          // normalizer N, unsigned Q12

endpackage
