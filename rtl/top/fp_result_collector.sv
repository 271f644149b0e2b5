// Collects each pass's sums from the tiles in order 0 to TILES - 1 into one
// result buffer. The served tile holds drain_grant and gets a drain_ready
// pulse every second cycle until all its columns are asked for. Each column
// that comes back is written as two words, rows 0 and 1 first, and the pulse
// spacing leaves one write a cycle.
module fp_result_collector
  import fp_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(PASS_WORDS)
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  // tiles, and the drain bus that joins their columns
  input  logic [TILES-1:0]                          drain_req,
  output logic [TILES-1:0]                          drain_grant,
  output logic [TILES-1:0]                          drain_ready,
  input  logic                                      drain_valid,
  input  logic [$clog2(TILES)-1:0]                  drain_tile,
  input  logic [COLUMN_BITS-1:0]                    drain_column,
  input  logic [WINDOW_ROWS*SUM_BITS-1:0]           drain_data,

  // result buffer states
  input  logic [1:0]                                result_claimed,
  output logic                                      result_claim,
  output logic                                      result_claim_index,
  output logic                                      pass_collected,
  output logic                                      pass_collected_index,

  // writes into the result buffer
  output logic                                      write_valid,
  output logic                                      write_buffer,
  output logic [ADDRESS_BITS-1:0]                   write_address,
  output logic [63:0]                               write_data,

  output logic                                      busy
);

  localparam int TILE_BITS = $clog2(TILES);
  localparam int ISSUE_BITS = $clog2(WINDOW_COLUMNS + 1);

  // grant and pacing
  logic [TILES-1:0]                 request;
  logic                             collecting;
  logic                             collect_buffer;
  logic                             serving;
  logic                             tiles_done;
  logic [TILE_BITS-1:0]             tile;
  logic [ISSUE_BITS-1:0]            issued;
  logic [TILES-1:0]                 grant_root;
  logic [TILES-1:0]                 ready_root;
  logic                             pass_start;
  logic                             serve_start;
  logic                             ready_due;
  logic                             tile_done;

  // column capture
  logic                             column_valid;
  logic [TILE_BITS-1:0]             column_tile;
  logic [COLUMN_BITS-1:0]           column_index;
  logic [WINDOW_ROWS*SUM_BITS-1:0]  column_data;
  logic                             second_half;
  logic [1:0][SUM_BITS-1:0]         row_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= drain_req;
    end
  end

  // grant and pacing
  assign pass_start = !collecting && !result_claimed[collect_buffer] && request[0];
  assign serve_start = collecting && !serving && !tiles_done && request[tile];
  assign ready_due = serving && ready_root == '0 && issued != ISSUE_BITS'(WINDOW_COLUMNS);
  assign tile_done = serving && issued == ISSUE_BITS'(WINDOW_COLUMNS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      collect_buffer <= 1'b0;
      serving <= 1'b0;
      tiles_done <= 1'b0;
      tile <= '0;
      issued <= '0;
      grant_root <= '0;
      ready_root <= '0;
    end else begin
      if (pass_start) begin
        collecting <= 1'b1;
        tiles_done <= 1'b0;
        tile <= '0;
      end else if (pass_collected) begin
        collecting <= 1'b0;
        collect_buffer <= !collect_buffer;
      end

      if (serve_start) begin
        serving <= 1'b1;
        issued <= '0;
        grant_root[tile] <= 1'b1;
      end else if (tile_done) begin
        serving <= 1'b0;
        grant_root <= '0;
        if (tile == TILE_BITS'(TILES - 1)) begin
          tiles_done <= 1'b1;
        end else begin
          tile <= tile + 1'b1;
        end
      end

      ready_root <= '0;
      if (ready_due) begin
        ready_root[tile] <= 1'b1;
        issued <= issued + 1'b1;
      end
    end
  end

  assign result_claim = pass_start;
  assign result_claim_index = collect_buffer;

  // one feeder stage towards each tile
  for (genvar index = 0; index < TILES; index++) begin : g_feeder
    fp_feeder #(
      .WIDTH (2),
      .RESET (1'b1)
    ) u_drain_feeder (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({grant_root[index], ready_root[index]}),
      .q     ({drain_grant[index], drain_ready[index]})
    );
  end

  // Columns come on the joined drain bus, marked by their tile's own valid
  // rather than by the grant, which has moved on when the last column of a
  // tile returns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      second_half <= 1'b0;
    end else begin
      column_valid <= drain_valid;
      second_half <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      column_tile <= drain_tile;
      column_index <= drain_column;
      column_data <= drain_data;
    end
  end

  // two words a column
  assign row_pair[0] = second_half ? column_data[2*SUM_BITS +: SUM_BITS] : column_data[0 +: SUM_BITS];
  assign row_pair[1] = second_half ? column_data[3*SUM_BITS +: SUM_BITS] : column_data[SUM_BITS +: SUM_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= column_valid || second_half;
    end
  end

  always_ff @(posedge clk) begin
    write_buffer <= collect_buffer;
    write_address <= ADDRESS_BITS'(column_tile) * ADDRESS_BITS'(2 * WINDOW_COLUMNS)
                   + ADDRESS_BITS'(column_index) * ADDRESS_BITS'(2)
                   + ADDRESS_BITS'(second_half);
    write_data <= {(32 - SUM_BITS)'(0), row_pair[1], (32 - SUM_BITS)'(0), row_pair[0]};
  end

  assign pass_collected = write_valid && write_address == ADDRESS_BITS'(PASS_WORDS - 1);
  assign pass_collected_index = write_buffer;

  assign busy = collecting;

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk) rst_n === 1'b0) reset_seen = 1'b1;

  // one word to write a cycle
  single_write: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(column_valid && second_half));

endmodule
