// Joins the two tiles of one column onto the drain bus, which runs along the
// spine from the west end to the result collector. The collector grants one
// tile at a time, so each tile's column is gated by its own valid and ORed
// onto the bus from the west. The joins hold no state: a column reaches the
// collector in the cycle in which it left its tile, as before.
module fp_drain_join
  import fp_pkg::*;
#(
  parameter int  NORTH = 0,
  parameter int  SOUTH = 4,
  parameter bit  FIRST = 1'b0,
  localparam int TILE_BITS = $clog2(TILES),
  localparam int DATA_BITS = WINDOW_ROWS * SUM_BITS
) (
  // bus from the west, unused by the first join
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        west_valid,
  input  logic [TILE_BITS-1:0]        west_tile,
  input  logic [COLUMN_BITS-1:0]      west_column,
  input  logic [DATA_BITS-1:0]        west_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // the column's tiles, north first
  input  logic [1:0]                  tile_valid,
  input  logic [1:0][COLUMN_BITS-1:0] tile_column,
  input  logic [1:0][DATA_BITS-1:0]   tile_data,

  // bus to the east
  output logic                        east_valid,
  output logic [TILE_BITS-1:0]        east_tile,
  output logic [COLUMN_BITS-1:0]      east_column,
  output logic [DATA_BITS-1:0]        east_data
);

  logic [1:0][TILE_BITS-1:0] tile_index;

  assign tile_index[0] = TILE_BITS'(NORTH);
  assign tile_index[1] = TILE_BITS'(SOUTH);

  // Synthesis keeps each join as a module, so the first one must not take a
  // tied-off bus: its constants would not be folded away.
  always_comb begin
    east_valid = FIRST ? 1'b0 : west_valid;
    east_tile = FIRST ? '0 : west_tile;
    east_column = FIRST ? '0 : west_column;
    east_data = FIRST ? '0 : west_data;
    for (int side = 0; side < 2; side++) begin
      east_valid |= tile_valid[side];
      east_tile |= tile_valid[side] ? tile_index[side] : '0;
      east_column |= tile_valid[side] ? tile_column[side] : '0;
      east_data |= tile_valid[side] ? tile_data[side] : '0;
    end
  end

endmodule
