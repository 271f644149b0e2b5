// Reciprocal seed table: entry i is 2^24 / (513 + 2i), rounded half up
module fp_mapper_seed_table (
  input  logic [7:0]  index,
  output logic [15:0] seed
);

  typedef logic [15:0] seed_table_t [256];

  // Synthesis folds the constant table into a ROM
  function automatic seed_table_t build_seed_table();
    seed_table_t entries;
    for (int i = 0; i < 256; i++) begin
      entries[i] = 16'((33554432 + 513 + 2 * i) / (2 * (513 + 2 * i)));
    end
    return entries;
  endfunction

  localparam seed_table_t SEEDS = build_seed_table();

  assign seed = SEEDS[index];

endmodule
