// Cells touched by an interval [lo, hi) over cells of 4096 codes
module fp_span_bounds #(
  parameter int CELLS = 4,
  parameter int INDEX_BITS = 2
) (
  input  logic signed [fp_pkg::BOUNDARY_BITS-1:0] lo,
  input  logic signed [fp_pkg::BOUNDARY_BITS-1:0] hi,
  output logic                                    touched,
  output logic [INDEX_BITS-1:0]                   first,
  output logic [INDEX_BITS-1:0]                   last,
  output logic [11:0]                             lo_offset,
  output logic [12:0]                             hi_offset
);

  import fp_pkg::*;

  localparam logic signed [BOUNDARY_BITS-1:0] LIMIT = BOUNDARY_BITS'(4096 * CELLS);
  localparam logic [INDEX_BITS-1:0] LAST_CELL = INDEX_BITS'(CELLS - 1);

  logic lo_inside;
  logic hi_inside;
  logic hi_on_edge;

  // The caller guarantees lo <= hi, so an empty interval is lo == hi.
  assign touched = (lo != hi) && (hi > 0) && (lo < LIMIT);

  // low end
  assign lo_inside = !lo[BOUNDARY_BITS-1];
  assign first = lo_inside ? lo[12 +: INDEX_BITS] : '0;
  assign lo_offset = lo_inside ? lo[11:0] : '0;

  // high end, as an offset of 1 to 4096 into its cell
  assign hi_inside = (hi <= LIMIT);
  assign hi_on_edge = (hi[11:0] == 12'd0);
  assign last = hi_inside ? (hi[12 +: INDEX_BITS] - INDEX_BITS'(hi_on_edge)) : LAST_CELL;
  assign hi_offset = hi_inside ? {hi_on_edge, hi[11:0]} : 13'd4096;

endmodule
