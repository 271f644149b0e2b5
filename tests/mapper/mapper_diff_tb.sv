// Differential bench of the boundary mapper: the current mapper against the
// mapper of release 1.0 (fp_boundary_mapper_1_0, made from that release's
// source by the make target). Both take the same rows in the same order, each
// at its own pace and under its own random back-pressure, and every row that
// the 1.0 mapper does not mark as a miss must leave the current one with the
// same token flag, data and boundaries, in order. Views are drawn once a run,
// a different set for each bank, from the distribution that +mode= names:
//   random    every parameter uniform over 24 bits
//   typical   depths of 2^12 to 2^14 and numerators that rarely clamp
//   shallow   depths near zero, so that many rows miss and the shift is short
//   saturate  numerators far beyond the depth, so boundaries clamp both ways
// Bank 0's Mz is negative and bank 1's positive in every mode.
// Rows carry random coordinates, and about one in 40 is a pass-end token,
// behind which the bank flips.
module mapper_diff_tb;
  import fp_pkg::*;

  localparam int ROWS = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = !clk;

  logic [1:0][PARAMS-1:0][PARAM_BITS-1:0] view;

  typedef struct packed {
    logic                    last;
    logic [4*VOXEL_BITS-1:0] data;
    logic [COORD_BITS-1:0]   x;
    logic [COORD_BITS-1:0]   y;
    logic [COORD_BITS-1:0]   z;
  } row_t;

  typedef struct packed {
    logic                                  last;
    logic [4*VOXEL_BITS-1:0]               data;
    logic signed [BOUNDARY_BITS-1:0]       ulo;
    logic signed [BOUNDARY_BITS-1:0]       uhi;
    logic signed [4:0][BOUNDARY_BITS-1:0]  v;
  } result_t;

  row_t    rows [ROWS];
  result_t expected [$];
  result_t produced [$];
  int      sent_ref = 0;
  int      sent_new = 0;
  int      compared = 0;
  int      errors = 0;
  int      misses = 0;
  int      clamped_high = 0;
  int      clamped_low = 0;
  int      negative_step = 0;
  bit      result_bank = 1'b0;
  int      tokens = 0;
  bit      ready_ref;
  bit      ready_new;
  int unsigned state;

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [PARAM_BITS-1:0] draw(input int lo, input int hi);
    return PARAM_BITS'(lo + int'(next_random() % (hi - lo + 1)));
  endfunction

  // the 1.0 mapper
  logic                                  ref_in_ready;
  logic                                  ref_out_valid;
  logic                                  ref_out_last;
  logic                                  ref_out_miss;
  logic [4*VOXEL_BITS-1:0]               ref_out_data;
  logic signed [BOUNDARY_BITS-1:0]       ref_out_ulo;
  logic signed [BOUNDARY_BITS-1:0]       ref_out_uhi;
  logic signed [4:0][BOUNDARY_BITS-1:0]  ref_out_v;
  row_t                                  ref_row;

  assign ref_row = rows[sent_ref < ROWS ? sent_ref : ROWS - 1];

  fp_boundary_mapper_1_0 u_ref (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .view      (view),
    .in_valid  (rst_n && sent_ref < ROWS),
    .in_ready  (ref_in_ready),
    .in_last   (ref_row.last),
    .in_data   (ref_row.data),
    .in_x      (ref_row.x),
    .in_y      (ref_row.y),
    .in_z      (ref_row.z),
    .out_valid (ref_out_valid),
    .out_ready (ready_ref),
    .out_last  (ref_out_last),
    .out_miss  (ref_out_miss),
    .out_data  (ref_out_data),
    .out_ulo   (ref_out_ulo),
    .out_uhi   (ref_out_uhi),
    .out_v     (ref_out_v)
  );

  // the current mapper
  logic                                  new_in_ready;
  logic                                  new_out_valid;
  logic                                  new_out_last;
  logic [4*VOXEL_BITS-1:0]               new_out_data;
  logic signed [BOUNDARY_BITS-1:0]       new_out_ulo;
  logic signed [BOUNDARY_BITS-1:0]       new_out_uhi;
  logic signed [4:0][BOUNDARY_BITS-1:0]  new_out_v;
  logic                                  new_busy;
  row_t                                  new_row;

  assign new_row = rows[sent_new < ROWS ? sent_new : ROWS - 1];

  fp_boundary_mapper u_new (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .view      (view),
    .in_valid  (rst_n && sent_new < ROWS),
    .in_ready  (new_in_ready),
    .in_last   (new_row.last),
    .in_data   (new_row.data),
    .in_x      (new_row.x),
    .in_y      (new_row.y),
    .in_z      (new_row.z),
    .out_valid (new_out_valid),
    .out_ready (ready_new),
    .out_last  (new_out_last),
    .out_data  (new_out_data),
    .out_ulo   (new_out_ulo),
    .out_uhi   (new_out_uhi),
    .out_v     (new_out_v),
    .busy      (new_busy)
  );

  function automatic int clamps(input result_t result, input logic signed [BOUNDARY_BITS-1:0] bound);
    int count;
    count = (result.ulo == bound) + (result.uhi == bound);
    for (int k = 0; k < 5; k++) count += (result.v[k] == bound);
    return count;
  endfunction

  initial begin
    string mode;
    int unsigned seed;
    int limit;

    if (!$value$plusargs("mode=%s", mode)) mode = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = seed * 2654435761 + 12345;
    if (state == 0) state = 1;

    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < PARAMS; p++) begin
        view[b][p] = PARAM_BITS'(next_random());
      end
      if (mode == "typical") begin
        // depth about 1 to 4 x 2^12 over the volume, numerators of its scale
        view[b][P_D0] = draw(4096, 16384);
        view[b][P_DX] = draw(-4, 4);
        view[b][P_DY] = draw(-4, 4);
        view[b][P_N0] = draw(-65536, 65536);
        view[b][P_NX] = draw(-256, 256);
        view[b][P_NY] = draw(-256, 256);
        view[b][P_WN] = draw(-8192, 8192);
        view[b][P_M0] = draw(-65536, 65536);
        view[b][P_MZ] = draw(-64, 64);
      end else if (mode == "shallow") begin
        view[b][P_D0] = draw(-512, 1024);
        view[b][P_DX] = draw(-2, 2);
        view[b][P_DY] = draw(-2, 2);
        view[b][P_N0] = draw(-1048576, 1048576);
        view[b][P_NX] = draw(-1024, 1024);
        view[b][P_NY] = draw(-1024, 1024);
        view[b][P_WN] = draw(-65536, 65536);
        view[b][P_M0] = draw(-1048576, 1048576);
        view[b][P_MZ] = draw(-1024, 1024);
      end else if (mode == "saturate") begin
        view[b][P_D0] = draw(1, 64);
        view[b][P_DX] = draw(0, 2);
        view[b][P_DY] = draw(0, 2);
        view[b][P_N0] = draw(-8388608, 8388607);
        view[b][P_NX] = draw(-8388608, 8388607);
        view[b][P_NY] = draw(-8388608, 8388607);
        view[b][P_WN] = draw(-8388608, 8388607);
        view[b][P_M0] = draw(-8388608, 8388607);
        view[b][P_MZ] = draw(-8388608, 8388607);
      end else if (mode != "random") begin
        $fatal(1, "unknown +mode=%s", mode);
      end
    end
    // one bank's Mz negative, the other's positive, in every mode
    view[0][P_MZ][PARAM_BITS-1] = 1'b1;
    view[1][P_MZ][PARAM_BITS-1] = 1'b0;

    for (int i = 0; i < ROWS; i++) begin
      rows[i].last = (next_random() % 40) == 0;
      rows[i].data = {next_random(), next_random()};
      rows[i].x = COORD_BITS'(next_random());
      rows[i].y = COORD_BITS'(next_random());
      rows[i].z = COORD_BITS'(next_random());
      tokens += rows[i].last;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    limit = 8 * ROWS + 1000;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(posedge clk);
      if (sent_ref == ROWS && sent_new == ROWS && !ref_out_valid && !new_out_valid
          && expected.size() == 0 && produced.size() == 0 && !new_busy) begin
        break;
      end
    end

    $display("mode %s seed %0d: %0d rows (%0d tokens), %0d misses on depth, %0d compared, %0d of them with Mz < 0, boundaries clamped high %0d and low %0d",
             mode, seed, ROWS, tokens, misses, compared, negative_step, clamped_high, clamped_low);
    if (sent_ref != ROWS || sent_new != ROWS || expected.size() != 0 || produced.size() != 0 || new_busy) begin
      $display("MAPPER DIFF FAIL: run did not finish (%0d and %0d rows taken, %0d and %0d results waiting)",
               sent_ref, sent_new, expected.size(), produced.size());
      $fatal(1);
    end
    if (errors != 0 || compared == 0 || compared + misses != ROWS) begin
      $display("MAPPER DIFF FAIL: %0d mismatches, %0d compared, %0d misses", errors, compared, misses);
      $fatal(1);
    end
    $display("MAPPER DIFF PASS");
    $finish;
  end

  always @(posedge clk) begin
    ready_ref <= (next_random() % 4) != 0;
    ready_new <= (next_random() % 3) != 0;
    if (rst_n) begin
      if (ref_in_ready && sent_ref < ROWS) sent_ref <= sent_ref + 1;
      if (new_in_ready && sent_new < ROWS) sent_new <= sent_new + 1;
      if (ref_out_valid && ready_ref) begin
        if (ref_out_miss) begin
          misses <= misses + 1;
        end else begin
          expected.push_back('{ref_out_last, ref_out_data, ref_out_ulo, ref_out_uhi, ref_out_v});
        end
      end
      if (new_out_valid && ready_new) begin
        produced.push_back('{new_out_last, new_out_data, new_out_ulo, new_out_uhi, new_out_v});
      end
    end
  end

  // results of the two mappers in order, compared as soon as both have one
  always @(negedge clk) begin
    result_t got;
    result_t want;
    while (expected.size() != 0 && produced.size() != 0) begin
      want = expected.pop_front();
      got = produced.pop_front();
      if (got !== want) begin
        errors++;
        if (errors <= 5) begin
          $display("row %0d differs: last %0b/%0b ulo %0d/%0d uhi %0d/%0d v0 %0d/%0d v4 %0d/%0d data %h/%h",
                   compared, got.last, want.last, got.ulo, want.ulo, got.uhi, want.uhi,
                   got.v[0], want.v[0], got.v[4], want.v[4], got.data, want.data);
        end
      end
      if (want.last) begin
        result_bank = !result_bank;
      end else begin
        negative_step += (result_bank == 1'b0);
        clamped_high += clamps(want, {1'b0, {(BOUNDARY_BITS - 1){1'b1}}});
        clamped_low += clamps(want, {1'b1, {(BOUNDARY_BITS - 1){1'b0}}});
      end
      compared++;
    end
  end

endmodule
