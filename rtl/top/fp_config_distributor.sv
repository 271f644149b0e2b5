// Writes the view table into the tiles' bank for the next pass
//
// While apply_start and bank_free are both high we write one parameter a
// cycle, tile 0 to 7 and parameter 0 to 8 within each tile, on the shared
// configuration bus. The last write also pulses apply_done and
// config_written, and nothing more is written until apply_start has fallen.
module fp_config_distributor
  import fp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // handshake
  input  logic apply_start,
  output logic apply_done,
  input  logic [TILES-1:0][PARAMS-1:0][PARAM_BITS-1:0] view_table,

  // sequencer
  input  logic bank_free,
  input  logic config_bank,
  output logic config_written,

  // tiles
  output logic [TILES-1:0]      cfg_valid,
  output logic [4:0]            cfg_address,
  output logic [PARAM_BITS-1:0] cfg_data
);

  localparam int TILE_BITS = $clog2(TILES);

  logic [TILE_BITS-1:0] tile;
  logic [3:0]           param;
  logic                 finished;
  logic                 write_now;
  logic                 last_param;
  logic                 last_write;

  assign write_now = apply_start && bank_free && !finished;
  assign last_param = param == 4'(PARAMS - 1);
  assign last_write = last_param && tile == TILE_BITS'(TILES - 1);

  // walk tile by tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile <= '0;
      param <= '0;
      finished <= 1'b0;
    end else if (!apply_start) begin
      finished <= 1'b0;
    end else if (write_now) begin
      finished <= last_write;
      if (last_write) begin
        tile <= '0;
        param <= '0;
      end else if (last_param) begin
        tile <= tile + 1'b1;
        param <= '0;
      end else begin
        param <= param + 1'b1;
      end
    end
  end

  // bus to the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      apply_done <= 1'b0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        cfg_valid[t] <= write_now && tile == TILE_BITS'(t);
      end
      apply_done <= write_now && last_write;
    end
  end

  assign config_written = apply_done;

  always_ff @(posedge clk) begin
    cfg_address <= {config_bank, param};
  end

  // view_table is held in clk_fabric flops. It is sampled only while
  // apply_start is high, which comes from the request synchroniser, and the
  // fabric keeps the table frozen from before its request rises until our
  // acknowledge has been seen low, so the words are stable when taken here.
  // A core reset unfreezes the table, but it also stops the walk at the next
  // core edge, while a VIEW write takes three fabric edges to land.
  always_ff @(posedge clk) begin
    if (write_now) begin
      cfg_data <= view_table[tile][param];
    end
  end

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk) rst_n === 1'b0) reset_seen = 1'b1;

  // checks
  start_held_until_done : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    $fell(apply_start) |-> $past(apply_done)
  );

  writes_only_when_started : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    |cfg_valid |-> $past(apply_start && bank_free)
  );

  // a walk cut by a core reset is not resumed
  start_at_first_word : assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    $rose(apply_start) |-> tile == '0 && param == '0 && !finished
  );

endmodule
