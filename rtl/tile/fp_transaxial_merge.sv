// Transaxial merge: walks each mapped row's footprint [ulo, uhi) across the
// window's columns. The row stage finds the first and last column touched and
// the footprint's offsets in them, and the walk stage emits one segment
// (column, ovl_u) a cycle from the first column to the last. A row that
// touches no column spends one cycle there and emits nothing, while a
// pass-end token goes out in order as a segment of its own. The axial merge
// holds the same rows in step, paced by row_accept and row_advance.
module fp_transaxial_merge (
  input  logic                                    clk,
  input  logic                                    rst_n,

  // mapped rows
  input  logic                                    in_valid,
  output logic                                    in_ready,
  input  logic                                    in_last,
  input  logic signed [fp_pkg::BOUNDARY_BITS-1:0] in_ulo,
  input  logic signed [fp_pkg::BOUNDARY_BITS-1:0] in_uhi,

  // row slots shared with the axial merge
  output logic                                    row_accept,
  output logic                                    row_advance,

  // segments
  output logic                                    seg_valid,
  input  logic                                    seg_ready,
  output logic                                    seg_last,
  output logic [fp_pkg::COLUMN_BITS-1:0]          seg_column,
  output logic [fp_pkg::OVERLAP_BITS-1:0]         seg_overlap,

  output logic                                    busy
);

  import fp_pkg::*;

  // footprint bounds
  logic                   span_touched;
  logic [COLUMN_BITS-1:0] span_first;
  logic [COLUMN_BITS-1:0] span_final;
  logic [11:0]            span_lo_offset;
  logic [12:0]            span_hi_offset;

  fp_span_bounds #(
    .CELLS      (WINDOW_COLUMNS),
    .INDEX_BITS (COLUMN_BITS)
  ) u_bounds (
    .lo        (in_ulo),
    .hi        (in_uhi),
    .touched   (span_touched),
    .first     (span_first),
    .last      (span_final),
    .lo_offset (span_lo_offset),
    .hi_offset (span_hi_offset)
  );

  // row stage
  logic                   row_valid;
  logic                   row_last;
  logic                   row_touched;
  logic [COLUMN_BITS-1:0] row_first;
  logic [COLUMN_BITS-1:0] row_final;
  logic [11:0]            row_lo_offset;
  logic [12:0]            row_hi_offset;

  // walk stage
  logic                   walk_valid;
  logic                   walk_last;
  logic                   walk_touched;
  logic                   walk_at_first;
  logic [COLUMN_BITS-1:0] walk_column;
  logic [COLUMN_BITS-1:0] walk_final;
  logic [11:0]            walk_lo_offset;
  logic [12:0]            walk_hi_offset;

  logic walk_at_last;
  logic walk_step;
  logic walk_done;

  // walk control
  assign walk_at_last = (walk_column == walk_final);
  assign seg_valid = walk_valid && (walk_last || walk_touched);
  assign walk_step = seg_valid && seg_ready;
  assign walk_done = walk_valid && (!seg_valid || (walk_step && (walk_last || walk_at_last)));

  assign row_advance = row_valid && (!walk_valid || walk_done);
  assign in_ready = !row_valid || row_advance;
  assign row_accept = in_valid && in_ready;

  // segment out
  assign seg_last = walk_last;
  assign seg_column = walk_column;

  fp_cell_overlap u_overlap (
    .at_first  (walk_at_first),
    .at_last   (walk_at_last),
    .lo_offset (walk_lo_offset),
    .hi_offset (walk_hi_offset),
    .overlap   (seg_overlap)
  );

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      if (row_accept) begin
        row_valid <= 1'b1;
      end else if (row_advance) begin
        row_valid <= 1'b0;
      end
      if (row_advance) begin
        walk_valid <= 1'b1;
      end else if (walk_done) begin
        walk_valid <= 1'b0;
      end
    end
  end

  // row stage data
  always_ff @(posedge clk) begin
    if (row_accept) begin
      row_last <= in_last;
      row_touched <= span_touched;
      row_first <= span_first;
      row_final <= span_final;
      row_lo_offset <= span_lo_offset;
      row_hi_offset <= span_hi_offset;
    end
  end

  // walk stage data and position
  always_ff @(posedge clk) begin
    if (row_advance) begin
      walk_last <= row_last;
      walk_touched <= row_touched;
      walk_at_first <= 1'b1;
      walk_column <= row_first;
      walk_final <= row_final;
      walk_lo_offset <= row_lo_offset;
      walk_hi_offset <= row_hi_offset;
    end else if (walk_step) begin
      walk_at_first <= 1'b0;
      walk_column <= walk_column + 1'b1;
    end
  end

  assign busy = row_valid || walk_valid;

endmodule
