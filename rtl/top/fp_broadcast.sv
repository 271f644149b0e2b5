// Reads each full slab set back one word a cycle and sends its rows, and a
// pass-end token after a slab with pass end, to every tile. Reads run ahead of
// the parser into a four-entry word queue, and a credit stall never stops a
// macro read in flight. The parser turns each descriptor into the (x, y, z) of
// its rows and sends an item only while every tile holds a credit and the
// item's pass is configured.
module fp_broadcast
  import fp_pkg::*;
#(
  localparam int WORD_BITS = $clog2(SLAB_WORDS) + 1,
  localparam int ADDRESS_BITS = $clog2(SLAB_WORDS / 4)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // set states
  input  logic [1:0]                            set_full,
  input  logic [1:0][WORD_BITS-1:0]             set_words,
  input  logic [1:0]                            set_pass_end,
  output logic                                  set_release,
  output logic                                  set_release_index,

  // reads of the draining set
  output logic                                  read_valid,
  output logic                                  read_set,
  output logic [1:0]                            read_buffer,
  output logic [ADDRESS_BITS-1:0]               read_address,
  input  logic [63:0]                           read_data,

  // pass gate
  input  logic                                  pass_configured,
  output logic                                  pass_sent,

  // tiles
  output logic [TILES-1:0]                      run_valid,
  output logic [TILES-1:0]                      run_last,
  output logic [TILES-1:0][4*VOXEL_BITS-1:0]    run_data,
  output logic [TILES-1:0][COORD_BITS-1:0]      run_x,
  output logic [TILES-1:0][COORD_BITS-1:0]      run_y,
  output logic [TILES-1:0][COORD_BITS-1:0]      run_z,
  input  logic [TILES-1:0]                      run_credit,

  output logic                                  busy
);

  localparam int COUNT_BITS = 11;
  localparam int QUEUE_ENTRIES = 4;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int PAYLOAD_BITS = 1 + 4 * VOXEL_BITS + 3 * COORD_BITS;

  // read side
  logic                        reading;
  logic                        drain_set;
  logic [ADDRESS_BITS+1:0]     read_word;
  logic [WORD_BITS-1:0]        words_left;
  logic [2:0]                  slots;
  logic                        issue;
  logic                        issue_last;
  logic                        read_last;
  logic                        read_pass_end;
  logic                        data_valid;
  logic                        data_last;
  logic                        data_pass_end;

  // word queue
  logic [63:0]                 queue_word [QUEUE_ENTRIES];
  logic                        queue_last [QUEUE_ENTRIES];
  logic                        queue_pass_end [QUEUE_ENTRIES];
  logic [1:0]                  queue_write_pointer;
  logic [1:0]                  queue_read_pointer;
  logic [2:0]                  queue_count;

  // parser
  logic [COUNT_BITS-1:0]       rows_left;
  logic [COORD_BITS-1:0]       span_x;
  logic [COORD_BITS-1:0]       span_y;
  logic [COORD_BITS-1:0]       span_z;
  logic                        token_pending;
  logic [63:0]                 head_word;
  logic                        head_valid;
  logic                        head_last;
  logic                        head_pass_end;
  logic                        head_descriptor;
  logic                        pop;
  logic                        send_allowed;
  logic                        send_row;
  logic                        send_token;
  logic                        send;

  // credits
  logic [TILES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [TILES-1:0]            credit_return;
  logic [TILES-1:0]            credit_left;
  logic [TILES-1:0]            credit_held;
  logic                        credits_full;

  // root flops
  logic                        root_clk;
  logic                        root_valid;
  logic                        root_last;
  logic [4*VOXEL_BITS-1:0]     root_data;
  logic [COORD_BITS-1:0]       root_x;
  logic [COORD_BITS-1:0]       root_y;
  logic [COORD_BITS-1:0]       root_z;

  // read issue
  assign issue = reading && slots != 3'd0;
  assign issue_last = words_left == WORD_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      drain_set <= 1'b0;
      read_word <= '0;
      words_left <= '0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (!reading) begin
        reading <= set_full[drain_set];
        read_word <= '0;
        words_left <= set_words[drain_set];
      end else if (issue) begin
        read_word <= read_word + 1'b1;
        words_left <= words_left - 1'b1;
        if (issue_last) begin
          reading <= 1'b0;
          drain_set <= !drain_set;
        end
      end
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_set <= drain_set;
    read_buffer <= read_word[1:0];
    read_address <= read_word[ADDRESS_BITS+1:2];
    read_last <= issue_last;
    read_pass_end <= set_pass_end[drain_set];
    data_last <= read_last;
    data_pass_end <= read_pass_end;
  end

  // The macro samples the last read at the end of this cycle, so the writer
  // may take the set from the next cycle on.
  assign set_release = read_valid && read_last;
  assign set_release_index = read_set;

  // word queue
  always_ff @(posedge clk) begin
    if (data_valid) begin
      queue_word[queue_write_pointer] <= read_data;
      queue_last[queue_write_pointer] <= data_last;
      queue_pass_end[queue_write_pointer] <= data_pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      slots <= 3'(QUEUE_ENTRIES);
    end else begin
      if (data_valid) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (pop) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + 3'(data_valid) - 3'(pop);
      slots <= slots - 3'(issue) + 3'(pop);
    end
  end

  assign head_valid = queue_count != 3'd0;
  assign head_word = queue_word[queue_read_pointer];
  assign head_last = queue_last[queue_read_pointer];
  assign head_pass_end = queue_pass_end[queue_read_pointer];

  // parser
  assign head_descriptor = rows_left == '0;
  assign send_allowed = credits_full && pass_configured;
  assign send_token = token_pending && send_allowed;
  assign send_row = !token_pending && head_valid && !head_descriptor && send_allowed;
  assign pop = !token_pending && head_valid && (head_descriptor || send_allowed);
  assign send = send_row || send_token;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_left <= '0;
      token_pending <= 1'b0;
    end else begin
      if (pop) begin
        if (head_last) begin
          rows_left <= '0;
        end else if (head_descriptor) begin
          rows_left <= head_word[40:30];
        end else begin
          rows_left <= rows_left - 1'b1;
        end
      end
      if (pop && head_last) begin
        token_pending <= head_pass_end;
      end else if (send_token) begin
        token_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (head_descriptor) begin
        span_x <= head_word[9:0];
        span_y <= head_word[19:10];
        span_z <= head_word[29:20];
      end else begin
        span_x <= span_x + 1'b1;
      end
    end
  end

  assign pass_sent = send_token;

  // root flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= send;
    end
  end

  // The payload has no reset and is read only with root_valid, so it loads
  // on a send alone.
  fp_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_last <= send_token;
    root_data <= head_word;
    root_x <= span_x;
    root_y <= span_y;
    root_z <= span_z;
  end

  // one feeder stage for each tile
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic payload_clk;

    fp_feeder #(
      .WIDTH (1),
      .RESET (1'b1)
    ) u_valid_feeder (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (root_valid),
      .q     (run_valid[tile])
    );

    // The tile reads its payload only with run_valid, so the stage moves
    // only behind a valid item and keeps it otherwise.
    fp_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (root_valid),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    fp_feeder #(
      .WIDTH (PAYLOAD_BITS),
      .RESET (1'b0)
    ) u_payload_feeder (
      .clk   (payload_clk),
      .rst_n (rst_n),
      .d     ({root_last, root_data, root_x, root_y, root_z}),
      .q     ({run_last[tile], run_data[tile], run_x[tile], run_y[tile], run_z[tile]})
    );
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= run_credit;
    end
  end

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk) rst_n === 1'b0) reset_seen = 1'b1;

  // Each count has a flag of its own that says it is not zero. The send
  // decision then starts from flops rather than from a compare.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_credit
    logic [CREDIT_BITS-1:0] next_count;

    assign next_count = credit_count[tile] - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return[tile]);
    assign credit_held[tile] = credit_left[tile] || credit_return[tile];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[tile] <= CREDIT_BITS'(QUEUE_DEPTH);
        credit_left[tile] <= 1'b1;
      end else begin
        credit_count[tile] <= next_count;
        credit_left[tile] <= next_count != '0;
      end
    end

    credit_floor: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(send && credit_count[tile] == '0 && !credit_return[tile]));

    credit_ceiling: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      credit_count[tile] <= CREDIT_BITS'(QUEUE_DEPTH)
      && !(credit_return[tile] && !send && credit_count[tile] == CREDIT_BITS'(QUEUE_DEPTH)));
  end

  assign credits_full = &credit_held;

  assign busy = reading || read_valid || data_valid || head_valid || token_pending
             || credit_count != {TILES{CREDIT_BITS'(QUEUE_DEPTH)}};

  // no row or token leaves for a pass whose view is not written
  configured_send: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    send |-> pass_configured);

  word_queue_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    queue_count <= 3'(QUEUE_ENTRIES) && slots <= 3'(QUEUE_ENTRIES));

endmodule
