// Maps each voxel row to its transaxial footprint [ulo, uhi) and its axial
// boundaries v0 to v4. We form the depth d and its reciprocal (seed table and
// one Newton step) in the first four stages, scale the four numerators n,
// n + Wn, m and Mz by it in the next two, then shift, saturate and step the
// axial boundaries in the last two. Every stage reads the view parameters of
// its own row's bank. A stage only loads when the row ahead moves on, so a
// stall at the output fills the bubbles behind it.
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
  output logic                                   out_miss,
  output logic [4*VOXEL_BITS-1:0]                out_data,
  output logic signed [BOUNDARY_BITS-1:0]        out_ulo,
  output logic signed [BOUNDARY_BITS-1:0]        out_uhi,
  output logic signed [4:0][BOUNDARY_BITS-1:0]   out_v
);

  localparam int STAGES = 8;

  // d, n and n + Wn are exact in 35 bits and m in 34, because every
  // coordinate is below 1024.
  localparam int DEPTH_BITS = PARAM_BITS + COORD_BITS + 1;
  localparam int AXIAL_BITS = PARAM_BITS + COORD_BITS;
  localparam int NORMAL_BITS = DEPTH_BITS - 1;
  localparam int MANTISSA_BITS = 16;
  localparam int RECIPROCAL_BITS = 16;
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

  // Stage control

  logic [STAGES:1] valid;
  logic [STAGES:1] upstream_valid;
  logic [STAGES:1] accept;
  logic [STAGES:1] load;
  logic [STAGES:1] stage_clk;
  logic            bank;

  assign upstream_valid = {valid[STAGES-1:1], in_valid};
  assign accept[STAGES] = !valid[STAGES] || out_ready;

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_accept
    assign accept[stage] = !valid[stage] || accept[stage+1];
  end

  assign load = upstream_valid & accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        if (accept[stage]) begin
          valid[stage] <= upstream_valid[stage];
        end
      end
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

  assign in_ready = accept[1];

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

  // Stage 2: normalise and look up the seed

  logic                           stage2_last;
  logic                           stage2_bank;
  logic                           stage2_miss;
  logic [4*VOXEL_BITS-1:0]        stage2_data;
  logic [COORD_BITS-1:0]          stage2_x;
  logic [COORD_BITS-1:0]          stage2_y;
  logic [COORD_BITS-1:0]          stage2_z;
  logic [SHIFT_BITS-1:0]          stage2_shift;
  logic [MANTISSA_BITS-1:0]       stage2_mantissa;
  logic [MANTISSA_BITS-1:0]       stage2_seed;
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
    stage2_mantissa <= mantissa;
    stage2_seed <= seed;
  end

  // Stage 3: Newton residual, n and m

  logic                           stage3_last;
  logic                           stage3_bank;
  logic                           stage3_miss;
  logic [4*VOXEL_BITS-1:0]        stage3_data;
  logic [SHIFT_BITS-1:0]          stage3_shift;
  logic [MANTISSA_BITS-1:0]       stage3_seed;
  logic [17:0]                    stage3_residual;
  logic signed [DEPTH_BITS-1:0]   stage3_n;
  logic signed [AXIAL_BITS-1:0]   stage3_m;
  logic [31:0]                    seed_product;
  logic [17:0]                    residual;
  logic signed [DEPTH_BITS-1:0]   transaxial;
  logic signed [AXIAL_BITS-1:0]   axial;

  assign seed_product = stage2_mantissa * stage2_seed;
  assign residual = 18'((32'h8000_0000 - seed_product) >> 14);

  assign transaxial = DEPTH_BITS'($signed(view[stage2_bank][P_N0]))
                    + $signed(view[stage2_bank][P_NX]) * $signed({1'b0, stage2_x})
                    + $signed(view[stage2_bank][P_NY]) * $signed({1'b0, stage2_y});
  assign axial = AXIAL_BITS'($signed(view[stage2_bank][P_M0]))
               + $signed(view[stage2_bank][P_MZ]) * $signed({1'b0, stage2_z});

  always_ff @(posedge stage_clk[3]) begin
    stage3_last <= stage2_last;
    stage3_bank <= stage2_bank;
    stage3_miss <= stage2_miss;
    stage3_data <= stage2_data;
    stage3_shift <= stage2_shift;
    stage3_seed <= stage2_seed;
    stage3_residual <= residual;
    stage3_n <= transaxial;
    stage3_m <= axial;
  end

  // Stage 4: reciprocal and n + Wn

  logic                           stage4_last;
  logic                           stage4_bank;
  logic                           stage4_miss;
  logic [4*VOXEL_BITS-1:0]        stage4_data;
  logic [SHIFT_BITS-1:0]          stage4_shift;
  logic [RECIPROCAL_BITS-1:0]     stage4_reciprocal;
  logic signed [DEPTH_BITS-1:0]   stage4_n;
  logic signed [DEPTH_BITS-1:0]   stage4_nw;
  logic signed [AXIAL_BITS-1:0]   stage4_m;
  logic [RECIPROCAL_BITS-1:0]     reciprocal;

  // r never exceeds 0x8000, so the sum's bits 32 and 33 are always 0
  assign reciprocal = RECIPROCAL_BITS'((stage3_seed * stage3_residual + 34'h8000) >> 16);

  always_ff @(posedge stage_clk[4]) begin
    stage4_last <= stage3_last;
    stage4_bank <= stage3_bank;
    stage4_miss <= stage3_miss;
    stage4_data <= stage3_data;
    stage4_shift <= stage3_shift;
    stage4_reciprocal <= reciprocal;
    stage4_n <= stage3_n;
    stage4_nw <= stage3_n + DEPTH_BITS'($signed(view[stage3_bank][P_WN]));
    stage4_m <= stage3_m;
  end

  // Stages 5 to 7: scale, shift and saturate. Each product q * r is split
  // at bit 8 of r: stage 5 forms q * r[15:8] and stage 6 adds q * r[7:0].

  logic                           stage5_last;
  logic                           stage5_bank;
  logic                           stage5_miss;
  logic [4*VOXEL_BITS-1:0]        stage5_data;
  logic [SHIFT_BITS-1:0]          stage5_shift;
  logic [HALF_BITS-1:0]           stage5_reciprocal_low;

  logic                           stage6_last;
  logic                           stage6_miss;
  logic [4*VOXEL_BITS-1:0]        stage6_data;
  logic [SHIFT_BITS-1:0]          stage6_shift;

  logic                           stage7_last;
  logic                           stage7_miss;
  logic [4*VOXEL_BITS-1:0]        stage7_data;

  always_ff @(posedge stage_clk[5]) begin
    stage5_last <= stage4_last;
    stage5_bank <= stage4_bank;
    stage5_miss <= stage4_miss;
    stage5_data <= stage4_data;
    stage5_shift <= stage4_shift;
    stage5_reciprocal_low <= stage4_reciprocal[HALF_BITS-1:0];
  end

  always_ff @(posedge stage_clk[6]) begin
    stage6_last <= stage5_last;
    stage6_miss <= stage5_miss;
    stage6_data <= stage5_data;
    stage6_shift <= stage5_shift;
  end

  always_ff @(posedge stage_clk[7]) begin
    stage7_last <= stage6_last;
    stage7_miss <= stage6_miss;
    stage7_data <= stage6_data;
  end

  // numerators 0 to 3 are n, n + Wn, m and Mz
  for (genvar index = 0; index < NUMERATORS; index++) begin : g_numerator
    localparam int WIDTH = NUMERATOR_BITS[index];
    localparam int PRODUCT_BITS = WIDTH + RECIPROCAL_BITS - 1;

    logic signed [WIDTH-1:0]           numerator4;
    logic signed [WIDTH-1:0]           numerator5;
    logic signed [WIDTH+HALF_BITS-1:0] stage5_upper;
    logic signed [PRODUCT_BITS-1:0]    stage6_product;
    logic [BOUNDARY_BITS-1:0]          stage7_boundary;
    logic signed [PRODUCT_BITS-1:0]    shifted;

    if (index == 0) begin : g_n
      assign numerator4 = stage4_n;
    end else if (index == 1) begin : g_nw
      assign numerator4 = stage4_nw;
    end else if (index == 2) begin : g_m
      assign numerator4 = stage4_m;
    end else begin : g_mz
      assign numerator4 = $signed(view[stage4_bank][P_MZ]);
    end

    // Mz is read again from the bank, the other numerators ride along
    if (index == 3) begin : g_reread
      assign numerator5 = $signed(view[stage5_bank][P_MZ]);
    end else begin : g_carry
      logic signed [WIDTH-1:0] stage5_numerator;

      always_ff @(posedge stage_clk[5]) begin
        stage5_numerator <= numerator4;
      end

      assign numerator5 = stage5_numerator;
    end

    always_ff @(posedge stage_clk[5]) begin
      stage5_upper <= numerator4 * $signed({1'b0, stage4_reciprocal[RECIPROCAL_BITS-1:HALF_BITS]});
    end

    always_ff @(posedge stage_clk[6]) begin
      stage6_product <= numerator5 * $signed({1'b0, stage5_reciprocal_low})
                      + (PRODUCT_BITS'(stage5_upper) <<< HALF_BITS);
    end

    assign shifted = stage6_product >>> stage6_shift;

    always_ff @(posedge stage_clk[7]) begin
      stage7_boundary <= saturate(WIDEST_PRODUCT_BITS'(shifted));
    end
  end

  // Stage 8: transaxial order and axial steps

  logic signed [BOUNDARY_BITS-1:0]  edge_a;
  logic signed [BOUNDARY_BITS-1:0]  edge_b;
  logic                             edges_swapped;
  logic signed [BOUNDARY_BITS-1:0]  first;
  logic signed [BOUNDARY_BITS-1:0]  step;
  logic signed [AXIAL_SUM_BITS-1:0] first_wide;
  logic signed [AXIAL_SUM_BITS-1:0] step_wide;
  logic signed [AXIAL_SUM_BITS-1:0] axial_sum [5];

  assign edge_a = $signed(g_numerator[0].stage7_boundary);
  assign edge_b = $signed(g_numerator[1].stage7_boundary);
  assign edges_swapped = edge_b < edge_a;

  assign first = $signed(g_numerator[2].stage7_boundary);
  assign step = $signed(g_numerator[3].stage7_boundary);
  assign first_wide = AXIAL_SUM_BITS'(first);
  assign step_wide = AXIAL_SUM_BITS'(step);

  assign axial_sum[0] = first_wide;
  assign axial_sum[1] = first_wide + step_wide;
  assign axial_sum[2] = first_wide + (step_wide <<< 1);
  assign axial_sum[3] = first_wide + step_wide + (step_wide <<< 1);
  assign axial_sum[4] = first_wide + (step_wide <<< 2);

  always_ff @(posedge stage_clk[8]) begin
    out_last <= stage7_last;
    out_miss <= stage7_miss;
    out_data <= stage7_data;
    out_ulo <= edges_swapped ? edge_b : edge_a;
    out_uhi <= edges_swapped ? edge_a : edge_b;
    for (int k = 0; k < 5; k++) begin
      out_v[k] <= saturate(WIDEST_PRODUCT_BITS'(axial_sum[k]));
    end
  end

  assign out_valid = valid[STAGES];

endmodule
