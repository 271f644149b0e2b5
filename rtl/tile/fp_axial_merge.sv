// Axial merge and issue stage. Two row stages, in step with the transaxial
// merge, turn v0..v4 into the row's axial list (voxel k, detector row j,
// ovl_v), ordered by k and then j. Each transaxial segment is queued with its
// row's list and voxels, and the issue stage fills the four lanes with the
// remaining products of the head segment, then starts the next segment if
// lanes are left. A pass-end token is issued only from the head, in a cycle of
// its own, so no product of the next pass can overtake it.
module fp_axial_merge #(
  parameter int QUEUE_DEPTH = 3
) (
  input  logic                                                     clk,
  input  logic                                                     rst_n,

  // rows, paced by the transaxial merge
  input  logic                                                     row_accept,
  input  logic                                                     row_advance,
  input  logic signed [4:0][fp_pkg::BOUNDARY_BITS-1:0]             in_v,
  input  logic [3:0][fp_pkg::VOXEL_BITS-1:0]                       in_data,

  // segments from the transaxial merge
  input  logic                                                     seg_valid,
  output logic                                                     seg_ready,
  input  logic                                                     seg_last,
  input  logic [fp_pkg::COLUMN_BITS-1:0]                           seg_column,
  input  logic [fp_pkg::OVERLAP_BITS-1:0]                          seg_overlap,

  // issue to the lanes
  input  logic                                                     advance,
  output logic [fp_pkg::LANES-1:0]                                 issue_valid,
  output logic [fp_pkg::LANES-1:0][fp_pkg::COLUMN_BITS-1:0]        issue_column,
  output logic [fp_pkg::LANES-1:0][1:0]                            issue_row,
  output logic [fp_pkg::LANES-1:0][fp_pkg::OVERLAP_BITS-1:0]       issue_overlap_u,
  output logic [fp_pkg::LANES-1:0][fp_pkg::OVERLAP_BITS-1:0]       issue_overlap_v,
  output logic [fp_pkg::LANES-1:0][fp_pkg::VOXEL_BITS-1:0]         issue_voxel,
  output logic                                                     issue_last,

  output logic                                                     busy
);

  import fp_pkg::*;

  // Four contiguous voxel spans over four detector rows give at most 4 + 4 - 1
  // pairs with a positive overlap, so list counts and their sums fit 3 bits.
  localparam int VOXELS = 4;
  localparam int LIST_LENGTH = VOXELS + WINDOW_ROWS - 1;

  typedef struct packed {
    logic                                           last;
    logic [COLUMN_BITS-1:0]                         column;
    logic [OVERLAP_BITS-1:0]                        overlap_u;
    logic [2:0]                                     count;
    logic [LIST_LENGTH-1:0][1:0]                    voxel;
    logic [LIST_LENGTH-1:0][1:0]                    row;
    logic [LIST_LENGTH-1:0][OVERLAP_BITS-1:0]       overlap_v;
    logic [VOXELS-1:0][VOXEL_BITS-1:0]              data;
  } segment_t;

  // voxel spans
  logic signed [VOXELS-1:0][BOUNDARY_BITS-1:0] span_lo;
  logic signed [VOXELS-1:0][BOUNDARY_BITS-1:0] span_hi;
  logic [VOXELS-1:0]                           span_touched;
  logic [VOXELS-1:0][1:0]                      span_first;
  logic [VOXELS-1:0][1:0]                      span_last;
  logic [VOXELS-1:0][11:0]                     span_lo_offset;
  logic [VOXELS-1:0][12:0]                     span_hi_offset;
  logic [VOXELS-1:0][2:0]                      span_count;
  logic [VOXELS-1:0][OVERLAP_BITS-1:0]         span_overlap_first;
  logic [VOXELS-1:0][OVERLAP_BITS-1:0]         span_overlap_last;

  for (genvar k = 0; k < VOXELS; k++) begin : gen_voxel
    logic ascending;

    // Elements of a signed packed array select as unsigned.
    assign ascending = ($signed(in_v[k]) < $signed(in_v[k+1]));
    assign span_lo[k] = ascending ? in_v[k] : in_v[k+1];
    assign span_hi[k] = ascending ? in_v[k+1] : in_v[k];

    fp_span_bounds #(
      .CELLS      (WINDOW_ROWS),
      .INDEX_BITS (2)
    ) u_bounds (
      .lo        (span_lo[k]),
      .hi        (span_hi[k]),
      .touched   (span_touched[k]),
      .first     (span_first[k]),
      .last      (span_last[k]),
      .lo_offset (span_lo_offset[k]),
      .hi_offset (span_hi_offset[k])
    );

    assign span_count[k] = span_touched[k] ? (3'(span_last[k]) - 3'(span_first[k]) + 3'd1) : 3'd0;

    fp_cell_overlap u_overlap_first (
      .at_first  (1'b1),
      .at_last   (span_first[k] == span_last[k]),
      .lo_offset (span_lo_offset[k]),
      .hi_offset (span_hi_offset[k]),
      .overlap   (span_overlap_first[k])
    );

    fp_cell_overlap u_overlap_last (
      .at_first  (1'b0),
      .at_last   (1'b1),
      .lo_offset (span_lo_offset[k]),
      .hi_offset (span_hi_offset[k]),
      .overlap   (span_overlap_last[k])
    );
  end

  // voxel stage
  logic [VOXELS-1:0][2:0]              voxel_count;
  logic [VOXELS-1:0][1:0]              voxel_first;
  logic [VOXELS-1:0][OVERLAP_BITS-1:0] voxel_overlap_first;
  logic [VOXELS-1:0][OVERLAP_BITS-1:0] voxel_overlap_last;
  logic [VOXELS-1:0][VOXEL_BITS-1:0]   voxel_data;

  always_ff @(posedge clk) begin
    if (row_accept) begin
      voxel_count <= span_count;
      voxel_first <= span_first;
      voxel_overlap_first <= span_overlap_first;
      voxel_overlap_last <= span_overlap_last;
      voxel_data <= in_data;
    end
  end

  // list slots
  logic [VOXELS-1:0][2:0]                   voxel_end;
  logic [LIST_LENGTH-1:0][1:0]              slot_voxel;
  logic [LIST_LENGTH-1:0][1:0]              slot_row;
  logic [LIST_LENGTH-1:0][OVERLAP_BITS-1:0] slot_overlap;

  always_comb begin
    logic [2:0] running;
    running = 3'd0;
    for (int k = 0; k < VOXELS; k++) begin
      running = running + voxel_count[k];
      voxel_end[k] = running;
    end
  end

  always_comb begin
    for (int i = 0; i < LIST_LENGTH; i++) begin
      logic [1:0] owner;
      logic [2:0] start;
      logic [2:0] step;

      owner = 2'(VOXELS - 1);
      for (int k = VOXELS - 2; k >= 0; k--) begin
        if (3'(i) < voxel_end[k]) begin
          owner = 2'(k);
        end
      end

      start = voxel_end[owner] - voxel_count[owner];
      step = 3'(i) - start;

      slot_voxel[i] = owner;
      slot_row[i] = voxel_first[owner] + step[1:0];
      if (step == 3'd0) begin
        slot_overlap[i] = voxel_overlap_first[owner];
      end else if (step == voxel_count[owner] - 3'd1) begin
        slot_overlap[i] = voxel_overlap_last[owner];
      end else begin
        slot_overlap[i] = '1;
      end
    end
  end

  // list stage
  logic [2:0]                               list_count;
  logic [LIST_LENGTH-1:0][1:0]              list_voxel;
  logic [LIST_LENGTH-1:0][1:0]              list_row;
  logic [LIST_LENGTH-1:0][OVERLAP_BITS-1:0] list_overlap;
  logic [VOXELS-1:0][VOXEL_BITS-1:0]        list_data;

  always_ff @(posedge clk) begin
    if (row_advance) begin
      list_count <= voxel_end[VOXELS-1];
      list_voxel <= slot_voxel;
      list_row <= slot_row;
      list_overlap <= slot_overlap;
      list_data <= voxel_data;
    end
  end

  // segment queue
  segment_t   push_entry;
  logic       push;
  logic [1:0] pops;
  logic       head_valid;
  logic       next_valid;
  segment_t   head;
  segment_t   next;

  always_comb begin
    push_entry.last = seg_last;
    push_entry.column = seg_column;
    push_entry.overlap_u = seg_overlap;
    push_entry.count = seg_last ? 3'd0 : list_count;
    push_entry.voxel = list_voxel;
    push_entry.row = list_row;
    push_entry.overlap_v = list_overlap;
    push_entry.data = list_data;
  end

  assign push = seg_valid && seg_ready;

  fp_segment_queue #(
    .WIDTH ($bits(segment_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_entry (push_entry),
    .push_ready (seg_ready),
    .pops       (pops),
    .head_valid (head_valid),
    .head       (head),
    .next_valid (next_valid),
    .next       (next)
  );

  // issue counter and packing
  logic [2:0] issued;
  logic [2:0] head_left;
  logic [2:0] head_lanes;
  logic       head_ends;
  logic [2:0] spare_lanes;
  logic       next_starts;
  logic [2:0] next_lanes;
  logic       next_ends;
  logic [2:0] used_lanes;

  assign head_left = head.count - issued;
  assign head_lanes = (head_left > 3'd4) ? 3'd4 : head_left;
  assign head_ends = head_valid && (head_left <= 3'd4);
  assign spare_lanes = 3'd4 - head_lanes;
  assign next_starts = head_ends && !head.last && next_valid && !next.last && (spare_lanes != 3'd0);
  assign next_lanes = (next.count < spare_lanes) ? next.count : spare_lanes;
  assign next_ends = next_starts && (next.count <= spare_lanes);
  assign used_lanes = next_starts ? (head_lanes + next_lanes) : head_lanes;

  assign pops = advance ? (2'(head_ends) + 2'(next_ends)) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 3'd0;
    end else if (advance && head_valid) begin
      if (next_starts && !next_ends) begin
        issued <= spare_lanes;
      end else if (head_ends) begin
        issued <= 3'd0;
      end else begin
        issued <= issued + 3'd4;
      end
    end
  end

  // lane products
  logic [LANES-1:0]                    lane_valid;
  logic [LANES-1:0][COLUMN_BITS-1:0]   lane_column;
  logic [LANES-1:0][1:0]               lane_row;
  logic [LANES-1:0][OVERLAP_BITS-1:0]  lane_overlap_u;
  logic [LANES-1:0][OVERLAP_BITS-1:0]  lane_overlap_v;
  logic [LANES-1:0][VOXEL_BITS-1:0]    lane_voxel;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] head_index;
      logic [1:0] next_index;
      logic [1:0] voxel;

      head_index = issued + 3'(l);
      next_index = 2'(3'(l) - head_lanes);
      lane_valid[l] = head_valid && (3'(l) < used_lanes);

      if (3'(l) < head_lanes) begin
        voxel = head.voxel[head_index];
        lane_column[l] = head.column;
        lane_row[l] = head.row[head_index];
        lane_overlap_u[l] = head.overlap_u;
        lane_overlap_v[l] = head.overlap_v[head_index];
        lane_voxel[l] = head.data[voxel];
      end else begin
        voxel = next.voxel[next_index];
        lane_column[l] = next.column;
        lane_row[l] = next.row[next_index];
        lane_overlap_u[l] = next.overlap_u;
        lane_overlap_v[l] = next.overlap_v[next_index];
        lane_voxel[l] = next.data[voxel];
      end
    end
  end

  // issue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_last <= 1'b0;
    end else if (advance) begin
      issue_valid <= lane_valid;
      issue_last <= head_ends && head.last;
    end
  end

  // A lane's operands load only with a product, so an empty lane keeps its
  // old operands and its multipliers stay still.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (advance && lane_valid[l]) begin
        issue_column[l] <= lane_column[l];
        issue_row[l] <= lane_row[l];
        issue_overlap_u[l] <= lane_overlap_u[l];
        issue_overlap_v[l] <= lane_overlap_v[l];
        issue_voxel[l] <= lane_voxel[l];
      end
    end
  end

  assign busy = head_valid || (|issue_valid) || issue_last;

endmodule
