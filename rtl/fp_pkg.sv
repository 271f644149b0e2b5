// Fujieda-FP shared sizes
package fp_pkg;

  // window
  localparam int WINDOW_COLUMNS = 6;
  localparam int WINDOW_ROWS = 4;
  localparam int ENTRIES = WINDOW_COLUMNS * WINDOW_ROWS;
  localparam int COLUMN_BITS = $clog2(WINDOW_COLUMNS);

  // formats
  localparam int VOXEL_BITS = 16;
  localparam int COORD_BITS = 10;
  localparam int PARAM_BITS = 24;
  localparam int PARAMS = 9;
  localparam int BOUNDARY_BITS = 24;
  localparam int OVERLAP_BITS = 10;
  localparam int WEIGHT_BITS = 10;
  localparam int CONTRIBUTION_BITS = 20;
  localparam int SUM_BITS = 28;
  localparam logic [SUM_BITS-1:0] SUM_MAX = '1;

  // top
  localparam int TILES = 8;
  localparam int LANES = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int SLAB_WORDS = 1024;
  localparam int PASS_WORDS = 2 * WINDOW_COLUMNS * TILES;

  // view parameter indices
  localparam int P_D0 = 0;
  localparam int P_DX = 1;
  localparam int P_DY = 2;
  localparam int P_N0 = 3;
  localparam int P_NX = 4;
  localparam int P_NY = 5;
  localparam int P_WN = 6;
  localparam int P_M0 = 7;
  localparam int P_MZ = 8;

endpackage
