// Splits the voxel stream into slabs and writes word n of each slab into
// buffer n mod 4 of the filling set, at address n div 4. A word that arrives
// with no rows left in its span is a descriptor, and both words of a beat are
// classified in the same cycle. The slab ends after the last row of the span
// marked slab end, words past the slab size are dropped and reported, and the
// stored word count and pass-end flag go to the sequencer for the broadcast.
module fp_slab_writer
  import fp_pkg::*;
#(
  localparam int WORD_BITS = $clog2(SLAB_WORDS) + 1,
  localparam int ADDRESS_BITS = $clog2(SLAB_WORDS / 4)
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // beats from the ingress
  input  logic                                beat_valid,
  input  logic [127:0]                        beat_data,
  output logic                                beat_ready,

  // set states
  input  logic [1:0]                          set_in_use,
  output logic                                set_claim,
  output logic                                set_claim_index,

  // writes into the filling set
  output logic [3:0]                          write_enable,
  output logic                                write_set,
  output logic [ADDRESS_BITS-1:0]             write_address,
  output logic [3:0][63:0]                    write_data,

  // slab closed and words dropped
  output logic                                slab_close,
  output logic                                slab_close_set,
  output logic [WORD_BITS-1:0]                slab_words,
  output logic                                slab_pass_end,
  output logic                                slab_overrun
);

  localparam int COUNT_BITS = 11;

  // parse state
  logic                  filling;
  logic                  fill_set;
  logic [WORD_BITS-1:0]  word_count;
  logic [COUNT_BITS-1:0] rows_left;
  logic                  span_slab_end;
  logic                  span_pass_end;

  logic [63:0]           word [2];
  logic                  take;
  logic                  store;

  logic                  descriptor_0;
  logic [COUNT_BITS-1:0] count_0;
  logic                  left_0_zero;
  logic                  slab_end_0;
  logic                  pass_end_0;
  logic                  done_0;

  logic                  descriptor_1;
  logic [COUNT_BITS-1:0] count_1;
  logic [COUNT_BITS-1:0] left_1;
  logic                  left_1_zero;
  logic                  slab_end_1;
  logic                  pass_end_1;
  logic                  done_1;

  logic                  slab_done;
  logic [WORD_BITS-1:0]  next_word_count;
  logic [WORD_BITS-1:0]  stored_words;

  logic [63:0]           word_0_flop;
  logic [63:0]           word_1_flop;

  assign word[0] = beat_data[63:0];
  assign word[1] = beat_data[127:64];

  assign beat_ready = filling || !set_in_use[fill_set];
  assign take = beat_valid && beat_ready;
  assign store = !word_count[WORD_BITS-1];

  // Word 1 is classified from the state before word 0 rather than from
  // word 0's result, to keep the two words side by side in time.
  assign count_0 = word[0][40:30];
  assign count_1 = word[1][40:30];

  // word 0
  assign descriptor_0 = rows_left == '0;
  assign left_0_zero = descriptor_0 ? count_0 == '0 : rows_left == COUNT_BITS'(1);
  assign slab_end_0 = descriptor_0 ? word[0][62] : span_slab_end;
  assign pass_end_0 = descriptor_0 ? word[0][63] : span_pass_end;
  assign done_0 = slab_end_0 && left_0_zero;

  // word 1, ignored after a slab end in word 0
  assign descriptor_1 = left_0_zero;
  assign left_1 = descriptor_1 ? count_1 : descriptor_0 ? count_0 - 1'b1 : rows_left - COUNT_BITS'(2);
  assign left_1_zero = descriptor_1 ? count_1 == '0 : descriptor_0 ? count_0 == COUNT_BITS'(1) : rows_left == COUNT_BITS'(2);
  assign slab_end_1 = descriptor_1 ? word[1][62] : slab_end_0;
  assign pass_end_1 = descriptor_1 ? word[1][63] : pass_end_0;
  assign done_1 = slab_end_1 && left_1_zero;

  assign slab_done = done_0 || done_1;
  assign next_word_count = word_count + (store ? WORD_BITS'(2) : '0);
  assign stored_words = done_0 ? word_count + WORD_BITS'(store) : next_word_count;

  // parse state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_set <= 1'b0;
      word_count <= '0;
      rows_left <= '0;
      span_slab_end <= 1'b0;
      span_pass_end <= 1'b0;
    end else if (take) begin
      if (slab_done) begin
        filling <= 1'b0;
        fill_set <= !fill_set;
        word_count <= '0;
        rows_left <= '0;
      end else begin
        filling <= 1'b1;
        word_count <= next_word_count;
        rows_left <= left_1;
        span_slab_end <= slab_end_1;
        span_pass_end <= pass_end_1;
      end
    end
  end

  assign set_claim = take && !filling;
  assign set_claim_index = fill_set;

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      slab_close <= 1'b0;
      slab_overrun <= 1'b0;
    end else begin
      write_enable[0] <= take && store && !word_count[1];
      write_enable[1] <= take && store && !done_0 && !word_count[1];
      write_enable[2] <= take && store && word_count[1];
      write_enable[3] <= take && store && !done_0 && word_count[1];
      slab_close <= take && slab_done;
      slab_overrun <= take && !store;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= fill_set;
    write_address <= word_count[ADDRESS_BITS+1:2];
    word_0_flop <= word[0];
    word_1_flop <= word[1];
    slab_close_set <= fill_set;
    slab_words <= stored_words;
    slab_pass_end <= done_0 ? pass_end_0 : pass_end_1;
  end

  // even buffers take word 0 of a beat, odd buffers word 1
  assign write_data[0] = word_0_flop;
  assign write_data[1] = word_1_flop;
  assign write_data[2] = word_0_flop;
  assign write_data[3] = word_1_flop;

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk) rst_n === 1'b0) reset_seen = 1'b1;

  // each beat begins at an even word
  even_start: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    take |-> !word_count[0]);

endmodule
