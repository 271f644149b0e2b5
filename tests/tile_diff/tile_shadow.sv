// Release 1.1's tile beside a tile of the bench, every output compared
//
// From release 1.6 stat_saturated is a pulse for each cycle with a clamped
// update, where 1.1 held a level from the first clamp to the end of the
// drain. It must equal the clamp condition of 1.1's accumulator file,
// registered as the level is, in every cycle. It is also held to 1.1's port:
// a pulse only while 1.1's level is high, and a pulse at each of its rises.
module tile_shadow (
  input logic                                            clk_core,
  input logic                                            rst_core_n,

  // inputs, shared with the reference
  input logic                                            run_valid,
  input logic [63:0]                                     run_data,
  input logic [fp_pkg::COORD_BITS-1:0]                   run_x,
  input logic [fp_pkg::COORD_BITS-1:0]                   run_y,
  input logic [fp_pkg::COORD_BITS-1:0]                   run_z,
  input logic                                            run_last,
  input logic                                            cfg_valid,
  input logic [4:0]                                      cfg_address,
  input logic [fp_pkg::PARAM_BITS-1:0]                   cfg_data,
  input logic                                            drain_grant,
  input logic                                            drain_ready,
  input logic                                            scan_en,
  input logic                                            scan_in,

  // outputs of the tile under test
  input logic                                            run_credit,
  input logic                                            drain_req,
  input logic                                            drain_valid,
  input logic [fp_pkg::COLUMN_BITS-1:0]                  drain_column,
  input logic [fp_pkg::WINDOW_ROWS*fp_pkg::SUM_BITS-1:0] drain_data,
  input logic                                            stat_busy,
  input logic                                            stat_saturated,
  input logic                                            scan_out
);

  import fp_pkg::*;

  localparam int VALUE_BITS = WINDOW_ROWS * SUM_BITS;
  localparam int REPORTED = 4;

  // reference tile
  logic                                reference_run_credit;
  logic                                reference_drain_req;
  logic                                reference_drain_valid;
  logic [COLUMN_BITS-1:0]              reference_drain_column;
  logic [WINDOW_ROWS*SUM_BITS-1:0]     reference_drain_data;
  logic                                reference_stat_busy;
  logic                                reference_stat_saturated;
  logic                                reference_scan_out;

  fp_tile_1_1 u_reference (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .run_valid      (run_valid),
    .run_data       (run_data),
    .run_x          (run_x),
    .run_y          (run_y),
    .run_z          (run_z),
    .run_last       (run_last),
    .run_credit     (reference_run_credit),
    .cfg_valid      (cfg_valid),
    .cfg_address    (cfg_address),
    .cfg_data       (cfg_data),
    .drain_req      (reference_drain_req),
    .drain_grant    (drain_grant),
    .drain_ready    (drain_ready),
    .drain_valid    (reference_drain_valid),
    .drain_column   (reference_drain_column),
    .drain_data     (reference_drain_data),
    .stat_busy      (reference_stat_busy),
    .stat_saturated (reference_stat_saturated),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (reference_scan_out)
  );

  // The bench starts every flop at X, so the cycles before the first reset
  // are left out. The tile registers rst_core_n once, and its flops take
  // their reset values at the edge after that register first reads low.
  logic reset_q;
  logic comparing = 1'b0;
  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    reset_q <= rst_core_n;
    if (reset_q === 1'b0) begin
      comparing <= 1'b1;
    end
  end

  // 1.1's clamps, one flag a cycle, reset with its file
  logic reference_clamped;

  always @(posedge clk_core) begin
    if (u_reference.u_file.rst_n === 1'b0) begin
      reference_clamped <= 1'b0;
    end else begin
      reference_clamped <= |(u_reference.u_file.port_write & u_reference.u_file.port_saturated);
    end
  end

  // comparison, between the edges
  string tile_name;
  longint compared = 0;
  longint differing = 0;
  longint clamps = 0;
  logic reference_saturated_last = 1'b0;
  int reported = 0;
  bit differs;

  initial tile_name = $sformatf("%m");

  function automatic void compare(input string port, input logic [VALUE_BITS-1:0] value,
                                  input logic [VALUE_BITS-1:0] reference);
    if (value !== reference) begin
      differs = 1'b1;
      if (reported < REPORTED) begin
        reported++;
        $display("differs: cycle %0d, %s, %s: tile %0h, 1.1 %0h", cycle, tile_name, port, value, reference);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (comparing) begin
      differs = 1'b0;
      compare("run_credit", VALUE_BITS'(run_credit), VALUE_BITS'(reference_run_credit));
      compare("drain_req", VALUE_BITS'(drain_req), VALUE_BITS'(reference_drain_req));
      compare("drain_valid", VALUE_BITS'(drain_valid), VALUE_BITS'(reference_drain_valid));
      compare("drain_column", VALUE_BITS'(drain_column), VALUE_BITS'(reference_drain_column));
      compare("drain_data", VALUE_BITS'(drain_data), VALUE_BITS'(reference_drain_data));
      compare("stat_busy", VALUE_BITS'(stat_busy), VALUE_BITS'(reference_stat_busy));
      compare("stat_saturated", VALUE_BITS'(stat_saturated), VALUE_BITS'(reference_clamped));
      if ((stat_saturated === 1'b1 && reference_stat_saturated !== 1'b1)
          || (reference_stat_saturated === 1'b1 && reference_saturated_last === 1'b0 && stat_saturated !== 1'b1)) begin
        differs = 1'b1;
        if (reported < REPORTED) begin
          reported++;
          $display("differs: cycle %0d, %s, stat_saturated against 1.1's level: tile %0h, 1.1 %0h, before %0h",
                   cycle, tile_name, stat_saturated, reference_stat_saturated, reference_saturated_last);
        end
      end
      compare("scan_out", VALUE_BITS'(scan_out), VALUE_BITS'(reference_scan_out));
      compared++;
      if (differs) begin
        differing++;
      end
      if (reference_clamped === 1'b1) begin
        clamps++;
      end
      reference_saturated_last = reference_stat_saturated;
    end
  end

  final $display("tile diff %s: %0d cycles compared, %0d differing, %0d with a clamp", tile_name, compared, differing, clamps);

endmodule

bind fp_tile tile_shadow u_shadow (.*);
