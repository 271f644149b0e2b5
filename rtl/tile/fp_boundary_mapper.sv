// Maps each voxel row to its transaxial footprint [ulo, uhi) and its axial
// boundaries v0 to v4. Stage 1 forms the depth d, stage 2 normalises it and
// looks up the reciprocal's seed, one row a cycle. A row that misses on depth
// leaves there. Stages 2 to 4 keep every other row two cycles each and use
// each product unit twice: stage 2 forms n and the Newton residual, then the
// reciprocal r, m and n + Wn; stage 3 scales the four numerators n, n + Wn, m
// and Mz by r[15:8], then adds their products with r[7:0]; stage 4 shifts and
// saturates m and Mz, then n and n + Wn, and steps the axial boundaries. A
// stage only loads when the row ahead moves on, so a stall at the output
// fills the bubbles behind it. Every stage reads the view parameters of its
// own row's bank.
module fp_boundary_mapper
  import fp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [1:0][PARAMS-1:0][PARAM_BITS-1:0] view,

  // from the voxel queue
  input  logic                                   in_valid,
  output logic                                   in_ready,
  input  logic                                   in_last,
  input  logic [4*VOXEL_BITS-1:0]                in_data,
  input  logic [COORD_BITS-1:0]                  in_x,
  input  logic [COORD_BITS-1:0]                  in_y,
  input  logic [COORD_BITS-1:0]                  in_z,

  // to the transaxial merge
  output logic                                   out_valid,
  input  logic                                   out_ready,
  output logic                                   out_last,
  output logic [4*VOXEL_BITS-1:0]                out_data,
  output logic signed [BOUNDARY_BITS-1:0]        out_ulo,
  output logic signed [BOUNDARY_BITS-1:0]        out_uhi,
  output logic signed [4:0][BOUNDARY_BITS-1:0]   out_v,

  output logic                                   busy
);

  localparam int STAGES = 5;

  // d, n and n + Wn are exact in 35 bits and m in 34, because every
  // coordinate is below 1024.
  localparam int DEPTH_BITS = PARAM_BITS + COORD_BITS + 1;
  localparam int AXIAL_BITS = PARAM_BITS + COORD_BITS;
  localparam int NORMAL_BITS = DEPTH_BITS - 1;
  localparam int MANTISSA_BITS = 16;
  localparam int RECIPROCAL_BITS = 16;
  localparam int RESIDUAL_BITS = 18;
  localparam int SHIFT_BITS = 6;
  localparam int HALF_BITS = RECIPROCAL_BITS / 2;
  localparam int WIDEST_PRODUCT_BITS = DEPTH_BITS + RECIPROCAL_BITS - 1;
  localparam int AXIAL_SUM_BITS = BOUNDARY_BITS + 3;
  localparam int NUMERATORS = 4;
  localparam int NUMERATOR_BITS [NUMERATORS] = '{DEPTH_BITS, DEPTH_BITS, AXIAL_BITS, PARAM_BITS};

  localparam logic signed [BOUNDARY_BITS-1:0] BOUNDARY_MAX = {1'b0, {(BOUNDARY_BITS - 1){1'b1}}};
  localparam logic signed [BOUNDARY_BITS-1:0] BOUNDARY_MIN = {1'b1, {(BOUNDARY_BITS - 1){1'b0}}};

  function automatic logic [BOUNDARY_BITS-1:0] saturate(input logic signed [WIDEST_PRODUCT_BITS-1:0] value);
    if (value > WIDEST_PRODUCT_BITS'(BOUNDARY_MAX)) begin
      return BOUNDARY_MAX;
    end
    if (value < WIDEST_PRODUCT_BITS'(BOUNDARY_MIN)) begin
      return BOUNDARY_MIN;
    end
    return value[BOUNDARY_BITS-1:0];
  endfunction

  // Stage control. A row of stages 2 to 4 spends its first cycle there with
  // 'held' low, forming the stage's held values, and may leave from its
  // second cycle on.

  logic [STAGES:1] valid;
  logic [4:2]      held;
  logic [STAGES:1] accept;
  logic [STAGES:1] load;
  logic [4:2]      first;
  logic [4:2]      done;
  logic            drop;
  logic [STAGES:1] stage_clk;
  logic            held2_clk;
  logic            held4_clk;
  logic            bank;

  logic            stage2_miss;

  assign drop = valid[2] && stage2_miss;
  assign first = valid[4:2] & ~held;
  assign done = valid[4:2] & held;

  assign accept[STAGES] = !valid[STAGES] || out_ready;
  assign accept[4] = !valid[4] || (held[4] && accept[5]);
  assign accept[3] = !valid[3] || (held[3] && accept[4]);
  assign accept[2] = !valid[2] || stage2_miss || (held[2] && accept[3]);
  assign accept[1] = !valid[1] || accept[2];

  assign load[1] = in_valid && accept[1];
  assign load[2] = valid[1] && accept[2];
  assign load[3] = done[2] && !stage2_miss && accept[3];
  assign load[4] = done[3] && accept[4];
  assign load[5] = done[4] && accept[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      held <= '0;
    end else begin
      valid[1] <= load[1] || (valid[1] && !accept[2]);
      valid[2] <= load[2] || (valid[2] && !drop && !load[3]);
      valid[3] <= load[3] || (valid[3] && !load[4]);
      valid[4] <= load[4] || (valid[4] && !load[5]);
      valid[5] <= load[5] || (valid[5] && !out_ready);
      held[2] <= valid[2] && !load[2] && !drop && !load[3];
      held[3] <= valid[3] && !load[3] && !load[4];
      held[4] <= valid[4] && !load[4] && !load[5];
    end
  end

  // The bank flips behind a pass-end token, so the token itself and every row
  // before it use the old bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank <= 1'b0;
    end else if (load[1] && in_last) begin
      bank <= !bank;
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_clock_gate
    fp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load[stage] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  fp_clock_gate u_held2_gate (
    .clk         (clk),
    .enable      (first[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held2_clk)
  );

  fp_clock_gate u_held4_gate (
    .clk         (clk),
    .enable      (first[4] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held4_clk)
  );

  assign in_ready = accept[1];
  assign busy = |valid;

  // Stage 1: depth

  logic                           stage1_last;
  logic                           stage1_bank;
  logic [4*VOXEL_BITS-1:0]        stage1_data;
  logic [COORD_BITS-1:0]          stage1_x;
  logic [COORD_BITS-1:0]          stage1_y;
  logic [COORD_BITS-1:0]          stage1_z;
  logic signed [DEPTH_BITS-1:0]   stage1_depth;
  logic signed [DEPTH_BITS-1:0]   depth;

  assign depth = DEPTH_BITS'($signed(view[bank][P_D0]))
               + $signed(view[bank][P_DX]) * $signed({1'b0, in_x})
               + $signed(view[bank][P_DY]) * $signed({1'b0, in_y});

  always_ff @(posedge stage_clk[1]) begin
    stage1_last <= in_last;
    stage1_bank <= bank;
    stage1_data <= in_data;
    stage1_x <= in_x;
    stage1_y <= in_y;
    stage1_z <= in_z;
    stage1_depth <= depth;
  end

  // Stage 2: normalise and look up the seed; then n and the Newton step

  logic                           stage2_last;
  logic                           stage2_bank;
  logic [4*VOXEL_BITS-1:0]        stage2_data;
  logic [COORD_BITS-1:0]          stage2_x;
  logic [COORD_BITS-1:0]          stage2_y;
  logic [COORD_BITS-1:0]          stage2_z;
  logic [SHIFT_BITS-1:0]          stage2_shift;
  logic [MANTISSA_BITS-1:0]       stage2_seed;
  logic [RESIDUAL_BITS-1:0]       stage2_factor;
  logic                           miss;
  logic [SHIFT_BITS-1:0]          leading_zeros;
  logic [MANTISSA_BITS-1:0]       mantissa;
  logic [MANTISSA_BITS-1:0]       seed;

  assign miss = !stage1_last && (stage1_depth[DEPTH_BITS-1] || stage1_depth == '0);

  always_comb begin
    leading_zeros = '0;
    for (int position = 0; position < NORMAL_BITS; position++) begin
      if (stage1_depth[position]) begin
        leading_zeros = SHIFT_BITS'(NORMAL_BITS - 1 - position);
      end
    end
  end

  // dn = floor(d * 2^(15 - p)) is the top of d shifted up to bit 33
  assign mantissa = MANTISSA_BITS'((stage1_depth[NORMAL_BITS-1:0] << leading_zeros) >> (NORMAL_BITS - MANTISSA_BITS));

  fp_mapper_seed_table u_seed_table (
    .index (mantissa[14:7]),
    .seed  (seed)
  );

  always_ff @(posedge stage_clk[2]) begin
    stage2_last <= stage1_last;
    stage2_bank <= stage1_bank;
    stage2_miss <= miss;
    stage2_data <= stage1_data;
    stage2_x <= stage1_x;
    stage2_y <= stage1_y;
    stage2_z <= stage1_z;
    stage2_shift <= SHIFT_BITS'(NORMAL_BITS + 2) - leading_zeros;
    stage2_seed <= seed;
  end

  // One multiplier serves the Newton step: seed x mantissa in the row's first
  // cycle, seed x residual in its second. The factor register takes the
  // mantissa with the row and the residual at the end of its first cycle.

  logic signed [DEPTH_BITS-1:0]   held2_n;
  (* keep *) logic [MANTISSA_BITS+RESIDUAL_BITS-1:0] newton_product;
  logic [RESIDUAL_BITS-1:0]       residual;
  logic [RECIPROCAL_BITS-1:0]     reciprocal;
  logic signed [DEPTH_BITS-1:0]   transaxial;
  logic signed [AXIAL_BITS-1:0]   axial;

  assign newton_product = stage2_seed * stage2_factor;
  assign residual = RESIDUAL_BITS'((32'h8000_0000 - newton_product[31:0]) >> 14);

  // r never exceeds 0x8000, so the sum's bits 32 and 33 are always 0
  assign reciprocal = RECIPROCAL_BITS'((newton_product + 34'h8000) >> 16);

  assign transaxial = DEPTH_BITS'($signed(view[stage2_bank][P_N0]))
                    + $signed(view[stage2_bank][P_NX]) * $signed({1'b0, stage2_x})
                    + $signed(view[stage2_bank][P_NY]) * $signed({1'b0, stage2_y});
  assign axial = AXIAL_BITS'($signed(view[stage2_bank][P_M0]))
               + $signed(view[stage2_bank][P_MZ]) * $signed({1'b0, stage2_z});

  always_ff @(posedge held2_clk) begin
    held2_n <= transaxial;
  end

  always_ff @(posedge clk) begin
    if (load[2] || !rst_n) begin
      stage2_factor <= RESIDUAL_BITS'(mantissa);
    end else if (first[2]) begin
      stage2_factor <= residual;
    end
  end

  // Stage 3: the four numerators scaled by r, over two cycles

  logic                           stage3_last;
  logic                           stage3_bank;
  logic [4*VOXEL_BITS-1:0]        stage3_data;
  logic [SHIFT_BITS-1:0]          stage3_shift;
  logic [HALF_BITS-1:0]           stage3_reciprocal_low;
  logic [HALF_BITS-1:0]           stage3_half;
  logic signed [DEPTH_BITS-1:0]   stage3_n;
  logic signed [DEPTH_BITS-1:0]   stage3_nw;
  logic signed [AXIAL_BITS-1:0]   stage3_m;

  always_ff @(posedge stage_clk[3]) begin
    stage3_last <= stage2_last;
    stage3_bank <= stage2_bank;
    stage3_data <= stage2_data;
    stage3_shift <= stage2_shift;
    stage3_reciprocal_low <= reciprocal[HALF_BITS-1:0];
    stage3_n <= held2_n;
    stage3_nw <= held2_n + DEPTH_BITS'($signed(view[stage2_bank][P_WN]));
    stage3_m <= axial;
  end

  // r[15:8] with the row, r[7:0] from the end of its first cycle
  always_ff @(posedge clk) begin
    if (load[3] || !rst_n) begin
      stage3_half <= reciprocal[RECIPROCAL_BITS-1:HALF_BITS];
    end else if (first[3]) begin
      stage3_half <= stage3_reciprocal_low;
    end
  end

  // Stage 4: shift and saturate, two numerators a cycle, then order and step

  logic                           stage4_last;
  logic [4*VOXEL_BITS-1:0]        stage4_data;
  logic [SHIFT_BITS-1:0]          stage4_shift;

  always_ff @(posedge stage_clk[4]) begin
    stage4_last <= stage3_last;
    stage4_data <= stage3_data;
    stage4_shift <= stage3_shift;
  end

  // numerators 0 to 3 are n, n + Wn, m and Mz
  for (genvar index = 0; index < NUMERATORS; index++) begin : g_numerator
    localparam int WIDTH = NUMERATOR_BITS[index];
    localparam int PRODUCT_BITS = WIDTH + RECIPROCAL_BITS - 1;

    logic signed [WIDTH-1:0]           numerator;
    logic signed [WIDTH+HALF_BITS-1:0] held3_upper;
    logic signed [PRODUCT_BITS-1:0]    scaled;
    logic signed [PRODUCT_BITS-1:0]    stage4_product;

    if (index == 0) begin : g_n
      assign numerator = stage3_n;
    end else if (index == 1) begin : g_nw
      assign numerator = stage3_nw;
    end else if (index == 2) begin : g_m
      assign numerator = stage3_m;
    end else begin : g_mz
      assign numerator = $signed(view[stage3_bank][P_MZ]);
    end

    // q x r[15:8] in the first cycle, q x r[7:0] + (q x r[15:8] << 8) in the
    // second: the held upper product is 0 while the row's first cycle runs
    assign scaled = numerator * $signed({1'b0, stage3_half})
                  + (PRODUCT_BITS'(held3_upper) <<< HALF_BITS);

    always_ff @(posedge clk) begin
      if (load[3] || !rst_n) begin
        held3_upper <= '0;
      end else if (first[3]) begin
        held3_upper <= scaled[WIDTH+HALF_BITS-1:0];
      end
    end

    always_ff @(posedge stage_clk[4]) begin
      stage4_product <= scaled;
    end
  end

  // One pair of shifters: m and Mz in the row's first cycle, n and n + Wn in
  // its second.

  logic signed [WIDEST_PRODUCT_BITS-1:0] shift_in [2];
  logic signed [WIDEST_PRODUCT_BITS-1:0] shifted [2];
  logic [BOUNDARY_BITS-1:0]              bounded [2];
  logic signed [BOUNDARY_BITS-1:0]       held4_first;
  logic signed [BOUNDARY_BITS-1:0]       held4_step;

  assign shift_in[0] = held[4] ? WIDEST_PRODUCT_BITS'(g_numerator[0].stage4_product)
                               : WIDEST_PRODUCT_BITS'(g_numerator[2].stage4_product);
  assign shift_in[1] = held[4] ? WIDEST_PRODUCT_BITS'(g_numerator[1].stage4_product)
                               : WIDEST_PRODUCT_BITS'(g_numerator[3].stage4_product);

  for (genvar side = 0; side < 2; side++) begin : g_shift
    assign shifted[side] = shift_in[side] >>> stage4_shift;
    assign bounded[side] = saturate(shifted[side]);
  end

  always_ff @(posedge held4_clk) begin
    held4_first <= $signed(bounded[0]);
    held4_step <= $signed(bounded[1]);
  end

  // Stage 5: transaxial order and axial steps

  logic signed [BOUNDARY_BITS-1:0]  edge_a;
  logic signed [BOUNDARY_BITS-1:0]  edge_b;
  logic                             edges_swapped;
  logic signed [AXIAL_SUM_BITS-1:0] first_wide;
  logic signed [AXIAL_SUM_BITS-1:0] step_wide;
  logic signed [AXIAL_SUM_BITS-1:0] axial_sum [5];

  assign edge_a = $signed(bounded[0]);
  assign edge_b = $signed(bounded[1]);
  assign edges_swapped = edge_b < edge_a;

  assign first_wide = AXIAL_SUM_BITS'(held4_first);
  assign step_wide = AXIAL_SUM_BITS'(held4_step);

  assign axial_sum[0] = first_wide;
  assign axial_sum[1] = first_wide + step_wide;
  assign axial_sum[2] = first_wide + (step_wide <<< 1);
  assign axial_sum[3] = first_wide + step_wide + (step_wide <<< 1);
  assign axial_sum[4] = first_wide + (step_wide <<< 2);

  always_ff @(posedge stage_clk[5]) begin
    out_last <= stage4_last;
    out_data <= stage4_data;
    out_ulo <= edges_swapped ? edge_b : edge_a;
    out_uhi <= edges_swapped ? edge_a : edge_b;
    for (int k = 0; k < 5; k++) begin
      out_v[k] <= saturate(WIDEST_PRODUCT_BITS'(axial_sum[k]));
    end
  end

  assign out_valid = valid[STAGES];

endmodule
