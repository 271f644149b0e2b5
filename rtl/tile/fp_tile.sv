// Projector tile: projects the broadcast voxel rows for its own view onto a
// window of W detector columns by four detector rows. Rows pass the voxel
// queue, the boundary mapper, the transaxial and axial merges and four
// multiply lanes into the accumulator file, which is drained column by column
// at each pass end. Every input is registered at the port and every output
// comes from a flop, but for scan_out, which is tied off until the chain is
// stitched after placement.
module fp_tile (
  input  logic                                                  clk_core,
  input  logic                                                  rst_core_n,

  // rows and tokens
  input  logic                                                  run_valid,
  input  logic [63:0]                                           run_data,
  input  logic [fp_pkg::COORD_BITS-1:0]                         run_x,
  input  logic [fp_pkg::COORD_BITS-1:0]                         run_y,
  input  logic [fp_pkg::COORD_BITS-1:0]                         run_z,
  input  logic                                                  run_last,
  output logic                                                  run_credit,

  // view registers
  input  logic                                                  cfg_valid,
  input  logic [4:0]                                            cfg_address,
  input  logic [fp_pkg::PARAM_BITS-1:0]                         cfg_data,

  // drain
  output logic                                                  drain_req,
  input  logic                                                  drain_grant,
  input  logic                                                  drain_ready,
  output logic                                                  drain_valid,
  output logic [fp_pkg::COLUMN_BITS-1:0]                        drain_column,
  output logic [fp_pkg::WINDOW_ROWS*fp_pkg::SUM_BITS-1:0]       drain_data,

  // status
  output logic                                                  stat_busy,
  output logic                                                  stat_saturated,

  // scan
  input  logic                                                  scan_en,
  // The chain is stitched after placement, so nothing reads scan_in here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                                  scan_out
);

  import fp_pkg::*;

  // port registers
  logic                    reset_n;
  logic                    run_valid_q;
  logic [63:0]             run_data_q;
  logic [COORD_BITS-1:0]   run_x_q;
  logic [COORD_BITS-1:0]   run_y_q;
  logic [COORD_BITS-1:0]   run_z_q;
  logic                    run_last_q;
  logic                    cfg_valid_q;
  logic [4:0]              cfg_address_q;
  logic [PARAM_BITS-1:0]   cfg_data_q;
  logic                    drain_grant_q;
  logic                    drain_ready_q;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      run_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      drain_grant_q <= 1'b0;
      drain_ready_q <= 1'b0;
    end else begin
      run_valid_q <= run_valid;
      cfg_valid_q <= cfg_valid;
      drain_grant_q <= drain_grant;
      drain_ready_q <= drain_ready;
    end
  end

  // The data flops load only with their valid, whose flop qualifies them.
  always_ff @(posedge clk_core) begin
    if (run_valid) begin
      run_data_q <= run_data;
      run_x_q <= run_x;
      run_y_q <= run_y;
      run_z_q <= run_z;
      run_last_q <= run_last;
    end
  end

  always_ff @(posedge clk_core) begin
    if (cfg_valid) begin
      cfg_address_q <= cfg_address;
      cfg_data_q <= cfg_data;
    end
  end

  // voxel queue
  logic                  queue_valid;
  logic                  queue_ready;
  logic                  queue_last;
  logic [63:0]           queue_data;
  logic [COORD_BITS-1:0] queue_x;
  logic [COORD_BITS-1:0] queue_y;
  logic [COORD_BITS-1:0] queue_z;
  logic                  queue_pop;

  fp_voxel_queue u_queue (
    .clk       (clk_core),
    .rst_n     (reset_n),
    .in_valid  (run_valid_q),
    .in_last   (run_last_q),
    .in_data   (run_data_q),
    .in_x      (run_x_q),
    .in_y      (run_y_q),
    .in_z      (run_z_q),
    .out_valid (queue_valid),
    .out_ready (queue_ready),
    .out_last  (queue_last),
    .out_data  (queue_data),
    .out_x     (queue_x),
    .out_y     (queue_y),
    .out_z     (queue_z),
    .pop       (queue_pop)
  );

  // view registers
  logic [1:0][PARAMS-1:0][PARAM_BITS-1:0] view;

  fp_view_registers u_view (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid_q),
    .cfg_address (cfg_address_q),
    .cfg_data    (cfg_data_q),
    .view        (view)
  );

  // boundary mapper
  logic                                  mapped_valid;
  logic                                  mapped_ready;
  logic                                  mapped_last;
  logic                                  mapper_busy;
  logic signed [BOUNDARY_BITS-1:0]       mapped_ulo;
  logic signed [BOUNDARY_BITS-1:0]       mapped_uhi;
  logic signed [4:0][BOUNDARY_BITS-1:0]  mapped_v;
  logic [63:0]                           mapped_data;

  fp_boundary_mapper u_mapper (
    .clk       (clk_core),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (queue_valid),
    .in_ready  (queue_ready),
    .in_last   (queue_last),
    .in_data   (queue_data),
    .in_x      (queue_x),
    .in_y      (queue_y),
    .in_z      (queue_z),
    .view      (view),
    .out_valid (mapped_valid),
    .out_ready (mapped_ready),
    .out_last  (mapped_last),
    .out_ulo   (mapped_ulo),
    .out_uhi   (mapped_uhi),
    .out_v     (mapped_v),
    .out_data  (mapped_data),
    .busy      (mapper_busy)
  );

  // transaxial merge
  logic                    row_accept;
  logic                    row_advance;
  logic                    seg_valid;
  logic                    seg_ready;
  logic                    seg_last;
  logic [COLUMN_BITS-1:0]  seg_column;
  logic [OVERLAP_BITS-1:0] seg_overlap;
  logic                    transaxial_busy;

  fp_transaxial_merge u_transaxial (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .in_valid    (mapped_valid),
    .in_ready    (mapped_ready),
    .in_last     (mapped_last),
    .in_ulo      (mapped_ulo),
    .in_uhi      (mapped_uhi),
    .row_accept  (row_accept),
    .row_advance (row_advance),
    .seg_valid   (seg_valid),
    .seg_ready   (seg_ready),
    .seg_last    (seg_last),
    .seg_column  (seg_column),
    .seg_overlap (seg_overlap),
    .busy        (transaxial_busy)
  );

  // axial merge and issue
  logic                                advance;
  logic [LANES-1:0]                    issue_valid;
  logic [LANES-1:0][COLUMN_BITS-1:0]   issue_column;
  logic [LANES-1:0][1:0]               issue_row;
  logic [LANES-1:0][OVERLAP_BITS-1:0]  issue_overlap_u;
  logic [LANES-1:0][OVERLAP_BITS-1:0]  issue_overlap_v;
  logic [LANES-1:0][VOXEL_BITS-1:0]    issue_voxel;
  logic                                issue_last;
  logic                                axial_busy;

  // Everything ahead of the file stands still while a drain is pending.
  logic hold;

  assign advance = !hold;

  fp_axial_merge u_axial (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .row_accept      (row_accept),
    .row_advance     (row_advance),
    .in_v            (mapped_v),
    .in_data         (mapped_data),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_last        (seg_last),
    .seg_column      (seg_column),
    .seg_overlap     (seg_overlap),
    .advance         (advance),
    .issue_valid     (issue_valid),
    .issue_column    (issue_column),
    .issue_row       (issue_row),
    .issue_overlap_u (issue_overlap_u),
    .issue_overlap_v (issue_overlap_v),
    .issue_voxel     (issue_voxel),
    .issue_last      (issue_last),
    .busy            (axial_busy)
  );

  // multiply lanes
  logic [LANES-1:0]                         lane_valid;
  logic [LANES-1:0][COLUMN_BITS-1:0]        lane_column;
  logic [LANES-1:0][1:0]                    lane_row;
  logic [LANES-1:0][CONTRIBUTION_BITS-1:0]  lane_contribution;
  logic [LANES-1:0]                         lane_busy;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    fp_multiply_lane u_lane (
      .clk              (clk_core),
      .rst_n            (reset_n),
      .advance          (advance),
      .in_valid         (issue_valid[l]),
      .in_column        (issue_column[l]),
      .in_row           (issue_row[l]),
      .in_overlap_u     (issue_overlap_u[l]),
      .in_overlap_v     (issue_overlap_v[l]),
      .in_voxel         (issue_voxel[l]),
      .out_valid        (lane_valid[l]),
      .out_column       (lane_column[l]),
      .out_row          (lane_row[l]),
      .out_contribution (lane_contribution[l]),
      .busy             (lane_busy[l])
    );
  end

  // The token keeps pace with the lanes' two stages.
  logic weight_last;
  logic lane_last;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      weight_last <= 1'b0;
      lane_last <= 1'b0;
    end else if (advance) begin
      weight_last <= issue_last;
      lane_last <= weight_last;
    end
  end

  // accumulator file
  logic [WINDOW_ROWS-1:0][SUM_BITS-1:0] file_drain_data;
  logic                                 file_busy;

  fp_accumulator_file u_file (
    .clk             (clk_core),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (lane_valid),
    .in_column       (lane_column),
    .in_row          (lane_row),
    .in_contribution (lane_contribution),
    .in_last         (lane_last),
    .drain_grant     (drain_grant_q),
    .drain_ready     (drain_ready_q),
    .drain_req       (drain_req),
    .drain_valid     (drain_valid),
    .drain_column    (drain_column),
    .drain_data      (file_drain_data),
    .hold            (hold),
    .saturated       (stat_saturated),
    .busy            (file_busy)
  );

  assign drain_data = file_drain_data;

  // credits
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      run_credit <= 1'b0;
    end else begin
      run_credit <= queue_pop;
    end
  end

  // occupancy of the queue
  logic [2:0] queue_fill;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      queue_fill <= '0;
    end else begin
      queue_fill <= queue_fill + 3'(run_valid_q) - 3'(queue_pop);
    end
  end

  // status
  logic busy;

  assign busy = run_valid_q
             || (queue_fill != '0)
             || mapper_busy
             || transaxial_busy
             || axial_busy
             || (|lane_busy)
             || weight_last
             || lane_last
             || file_busy;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      stat_busy <= 1'b0;
    end else begin
      stat_busy <= busy;
    end
  end

  assign scan_out = 1'b0;

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk_core) reset_n === 1'b0) reset_seen = 1'b1;

  // The broadcast's credits keep the queue from overflowing.
  a_queue_room : assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !reset_seen)
    run_valid_q |-> (queue_fill < 3'(QUEUE_DEPTH)));

endmodule
