// Multiply lane: area weight, then the voxel's contribution, both rounded half up
module fp_multiply_lane (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  advance,

  input  logic                                  in_valid,
  input  logic [fp_pkg::COLUMN_BITS-1:0]        in_column,
  input  logic [1:0]                            in_row,
  input  logic [fp_pkg::OVERLAP_BITS-1:0]       in_overlap_u,
  input  logic [fp_pkg::OVERLAP_BITS-1:0]       in_overlap_v,
  input  logic [fp_pkg::VOXEL_BITS-1:0]         in_voxel,

  output logic                                  out_valid,
  output logic [fp_pkg::COLUMN_BITS-1:0]        out_column,
  output logic [1:0]                            out_row,
  output logic [fp_pkg::CONTRIBUTION_BITS-1:0]  out_contribution,

  output logic                                  busy
);

  import fp_pkg::*;

  // The largest products, 1023 * 1023 + 512 and 65535 * 1022 + 32, fit the
  // widths below without a carry out.
  localparam int AREA_BITS = 2 * OVERLAP_BITS;
  localparam int SCALED_BITS = VOXEL_BITS + WEIGHT_BITS;

  // Rounding drops the low bits of area and scaled.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [AREA_BITS-1:0]   area;
  logic [SCALED_BITS-1:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  // weight stage
  logic                   weight_valid;
  logic [COLUMN_BITS-1:0] weight_column;
  logic [1:0]             weight_row;
  logic [WEIGHT_BITS-1:0] weight;
  logic [VOXEL_BITS-1:0]  weight_voxel;

  assign area = in_overlap_u * in_overlap_v + AREA_BITS'(512);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else if (advance) begin
      weight_valid <= in_valid;
    end
  end

  // data registers load only with a product
  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      weight_column <= in_column;
      weight_row <= in_row;
      weight <= area[AREA_BITS-1:10];
      weight_voxel <= in_voxel;
    end
  end

  // contribution stage
  assign scaled = weight_voxel * weight + SCALED_BITS'(32);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && weight_valid) begin
      out_column <= weight_column;
      out_row <= weight_row;
      out_contribution <= scaled[SCALED_BITS-1:6];
    end
  end

  assign busy = weight_valid || out_valid;

endmodule
