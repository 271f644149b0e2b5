// Wrappers for the equivalence of the drain joins and the result collector
// with release 1.4's collector (fp_result_collector_1_4, made from that
// release's source by the make target), both with 1.4's eight drain buses.
// The gate side joins column c's tiles c and c + 4 as fp_top does, and takes
// either the current join or a bad copy that the proof must reject.
module gold_drain
  import fp_pkg::*;
(
  input  logic clk, input logic rst_n,
  input  logic [TILES-1:0] drain_req, output logic [TILES-1:0] drain_grant, output logic [TILES-1:0] drain_ready,
  input  logic [TILES-1:0] drain_valid, input logic [TILES-1:0][COLUMN_BITS-1:0] drain_column,
  input  logic [TILES-1:0][WINDOW_ROWS*SUM_BITS-1:0] drain_data,
  input  logic [1:0] result_claimed, output logic result_claim, output logic result_claim_index,
  output logic pass_collected, output logic pass_collected_index,
  output logic write_valid, output logic write_buffer, output logic [$clog2(PASS_WORDS)-1:0] write_address,
  output logic [63:0] write_data, output logic busy);
  fp_result_collector_1_4 u (.clk, .rst_n, .drain_req, .drain_grant, .drain_ready, .drain_valid, .drain_column,
    .drain_data, .result_claimed, .result_claim, .result_claim_index, .pass_collected, .pass_collected_index,
    .write_valid, .write_buffer, .write_address, .write_data, .busy);
endmodule

module gate_drain
  import fp_pkg::*;
(
  input  logic clk, input logic rst_n,
  input  logic [TILES-1:0] drain_req, output logic [TILES-1:0] drain_grant, output logic [TILES-1:0] drain_ready,
  input  logic [TILES-1:0] drain_valid, input logic [TILES-1:0][COLUMN_BITS-1:0] drain_column,
  input  logic [TILES-1:0][WINDOW_ROWS*SUM_BITS-1:0] drain_data,
  input  logic [1:0] result_claimed, output logic result_claim, output logic result_claim_index,
  output logic pass_collected, output logic pass_collected_index,
  output logic write_valid, output logic write_buffer, output logic [$clog2(PASS_WORDS)-1:0] write_address,
  output logic [63:0] write_data, output logic busy);

  logic [4:0]                           join_valid;
  logic [4:0][$clog2(TILES)-1:0]        join_tile;
  logic [4:0][COLUMN_BITS-1:0]          join_column;
  logic [4:0][WINDOW_ROWS*SUM_BITS-1:0] join_data;

  assign join_valid[0] = 1'b0;
  assign join_tile[0] = '0;
  assign join_column[0] = '0;
  assign join_data[0] = '0;

  for (genvar column = 0; column < 4; column++) begin : g_drain_join
    fp_drain_join #(.NORTH(column), .SOUTH(column + 4)) u_drain_join (
      .west_valid (join_valid[column]), .west_tile (join_tile[column]),
      .west_column (join_column[column]), .west_data (join_data[column]),
      .tile_valid ({drain_valid[column + 4], drain_valid[column]}),
      .tile_column ({drain_column[column + 4], drain_column[column]}),
      .tile_data ({drain_data[column + 4], drain_data[column]}),
      .east_valid (join_valid[column + 1]), .east_tile (join_tile[column + 1]),
      .east_column (join_column[column + 1]), .east_data (join_data[column + 1]));
  end

  fp_result_collector u (.clk, .rst_n, .drain_req, .drain_grant, .drain_ready, .drain_valid (join_valid[4]),
    .drain_tile (join_tile[4]), .drain_column (join_column[4]), .drain_data (join_data[4]),
    .result_claimed, .result_claim, .result_claim_index, .pass_collected, .pass_collected_index,
    .write_valid, .write_buffer, .write_address, .write_data, .busy);
endmodule
