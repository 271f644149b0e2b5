// View table, control and status registers on the fabric clock
//
// The slave hands us each address phase for the error decision and the read
// data, and each accepted write in its data phase. The view table is frozen
// from the accepted APPLY write until the bridge releases its handshake, and
// VIEW and CTRL writes in that time are refused. Each tile's part of the
// table sits behind a clock gate of its own.
module fp_config_registers
  import fp_pkg::*;
(
  input  logic clk_fabric,
  input  logic rst_fabric_n,
  input  logic scan_en,

  // address phase from the slave
  input  logic        request_write,
  input  logic [9:0]  request_address,
  output logic        request_error,
  output logic [31:0] request_read_data,

  // data phase from the slave
  input  logic        write_valid,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  // table and apply
  output logic [TILES-1:0][PARAMS-1:0][PARAM_BITS-1:0] view_table,
  output logic apply_request,
  input  logic apply_pending,

  // core status, fabric domain
  input  logic core_in_reset,
  input  logic core_busy,
  input  logic overrun_seen,
  input  logic saturated_seen
);

  localparam int TILE_BITS = $clog2(TILES);

  // word addresses
  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] ID_WORD = 10'h004;
  localparam logic [9:0] VIEW_BASE_WORD = 10'h040;

  // ID: the block's code, then the release. The metal revision is 0 unless a
  // metal-only change sets it (specification, Identification).
`ifndef FP_METAL_REVISION
`define FP_METAL_REVISION 0
`endif
  localparam logic [15:0] ID_CODE = 16'h4650;
  localparam logic [7:0] ID_MAJOR = 8'd1;
  localparam logic [3:0] ID_MINOR = 4'd6;
  localparam logic [3:0] ID_METAL = 4'(`FP_METAL_REVISION);
  localparam logic [15:0] ID_RELEASE = {ID_MAJOR, ID_MINOR, ID_METAL};

  // STATUS bits
  localparam int APPLY_PENDING_BIT = 0;
  localparam int CORE_RESET_BIT = 1;
  localparam int CORE_BUSY_BIT = 2;
  localparam int OVERRUN_BIT = 3;
  localparam int SATURATED_BIT = 4;

  logic                 request_ctrl;
  logic                 request_status;
  logic                 request_view;
  logic                 request_id;
  logic [9:0]           request_offset;
  logic [TILE_BITS-1:0] request_tile;
  logic [3:0]           request_param;

  logic                 write_ctrl;
  logic                 write_status;
  logic                 write_view;
  logic [6:0]           write_offset;
  logic [TILE_BITS-1:0] write_tile;
  logic [3:0]           write_param;

  logic apply_outstanding;
  logic overrun_sticky;
  logic saturated_sticky;
  logic overrun_clear;
  logic saturated_clear;
  logic overrun_next;
  logic saturated_next;

  logic [PARAM_BITS-1:0] view_read;
  logic [31:0]           status_read;
  logic [15:0]           id_release;

  // address phase decode
  assign request_offset = request_address - VIEW_BASE_WORD;
  assign request_tile = request_offset[4+:TILE_BITS];
  assign request_param = request_offset[3:0];
  assign request_ctrl = request_address == CTRL_WORD;
  assign request_status = request_address == STATUS_WORD;
  assign request_id = request_address == ID_WORD;
  assign request_view = request_address >= VIEW_BASE_WORD
                     && request_offset[9:4] < 6'(TILES)
                     && request_param < 4'(PARAMS);

  // data phase decode, accepted writes only
  assign write_offset = 7'(write_address - VIEW_BASE_WORD);
  assign write_tile = write_offset[4+:TILE_BITS];
  assign write_param = write_offset[3:0];
  assign write_ctrl = write_valid && write_address == CTRL_WORD;
  assign write_status = write_valid && write_address == STATUS_WORD;
  assign write_view = write_valid && write_address >= VIEW_BASE_WORD;

  // An APPLY counts as outstanding from its data phase on, so that the very
  // next transfer already sees the table frozen and reads APPLY_PENDING.
  assign apply_outstanding = apply_pending || apply_request || (write_ctrl && write_data[0]);

  // Refusals are decided in the address phase, before the write data is
  // known, so every CTRL write is refused while an APPLY would be. ID is
  // read-only.
  assign request_error = !(request_ctrl || request_status || request_view || request_id)
                      || (request_write && request_id)
                      || (request_write && request_view && apply_outstanding)
                      || (request_write && request_ctrl && (apply_outstanding || core_in_reset));

  // apply
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      apply_request <= 1'b0;
    end else begin
      apply_request <= write_ctrl && write_data[0];
    end
  end

  // sticky status, write one to clear, an event wins over its clear
  assign overrun_clear = write_status && write_data[OVERRUN_BIT];
  assign saturated_clear = write_status && write_data[SATURATED_BIT];
  assign overrun_next = overrun_seen || (overrun_sticky && !overrun_clear);
  assign saturated_next = saturated_seen || (saturated_sticky && !saturated_clear);

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      overrun_sticky <= 1'b0;
      saturated_sticky <= 1'b0;
    end else begin
      overrun_sticky <= overrun_next;
      saturated_sticky <= saturated_next;
    end
  end

  // view table, one clock gate per tile
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic tile_write;
    logic tile_clock;
    logic [PARAMS-1:0][PARAM_BITS-1:0] parameters;

    assign tile_write = write_view && write_tile == TILE_BITS'(tile);

    fp_clock_gate u_clock_gate (
      .clk         (clk_fabric),
      .enable      (tile_write || !rst_fabric_n),
      .test_enable (scan_en),
      .gated_clk   (tile_clock)
    );

    // The table has no reset. The gate runs during reset, so every register
    // holds unless it is written.
    for (genvar param = 0; param < PARAMS; param++) begin : g_param
      always_ff @(posedge tile_clock) begin
        if (tile_write && write_param == 4'(param)) begin
          parameters[param] <= write_data[PARAM_BITS-1:0];
        end
      end
    end

    assign view_table[tile] = parameters;
  end

  // ID's release bits, each from a tie cell of its own, kept through every
  // stage, so that a change of the metal layers alone can set any of them
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_id_bit
    fp_id_tie #(.VALUE(ID_RELEASE[bit_index])) u_tie (
      .value (id_release[bit_index])
    );
  end

  // read data, with the write of the data phase passed through, and the
  // sticky bits as they stand after this cycle's clear and events
  always_comb begin
    if (write_view && write_address == request_address) begin
      view_read = write_data[PARAM_BITS-1:0];
    end else begin
      view_read = view_table[request_tile][request_param];
    end
  end

  always_comb begin
    status_read = '0;
    status_read[APPLY_PENDING_BIT] = apply_outstanding;
    status_read[CORE_RESET_BIT] = core_in_reset;
    status_read[CORE_BUSY_BIT] = core_busy;
    status_read[OVERRUN_BIT] = overrun_next;
    status_read[SATURATED_BIT] = saturated_next;
  end

  always_comb begin
    if (request_view) begin
      request_read_data = 32'(view_read);
    end else if (request_status) begin
      request_read_data = status_read;
    end else if (request_id) begin
      request_read_data = {ID_CODE, id_release};
    end else begin
      request_read_data = '0;
    end
  end

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk_fabric) rst_fabric_n === 1'b0) reset_seen = 1'b1;

  // checks
  table_frozen : assert property (
    @(posedge clk_fabric) disable iff (!rst_fabric_n || !reset_seen)
    apply_pending |=> $stable(view_table)
  );

  no_write_while_pending : assert property (
    @(posedge clk_fabric) disable iff (!rst_fabric_n || !reset_seen)
    write_view |-> !apply_pending && !apply_request
  );

  overrun_event_kept : assert property (
    @(posedge clk_fabric) disable iff (!rst_fabric_n || !reset_seen)
    overrun_seen |=> overrun_sticky
  );

  saturated_event_kept : assert property (
    @(posedge clk_fabric) disable iff (!rst_fabric_n || !reset_seen)
    saturated_seen |=> saturated_sticky
  );

endmodule

// One constant bit of the ID register. Synthesis keeps the module, so that
// the bit comes from a tie cell of its own that nothing else shares and that
// no logic folds; a change of the metal layers alone can then give the bit
// the other value (specification, Identification).
module fp_id_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  assign value = VALUE;

endmodule
