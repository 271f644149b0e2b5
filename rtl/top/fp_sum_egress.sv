// Streams each full result buffer out of the east edge in word order. Reads
// run ahead into a four-entry word queue sized for the read latency, and
// sum_out_ready can stall the output flops at any time without stopping a
// macro read in flight. The buffer is handed back once its last word is read.
module fp_sum_egress
  import fp_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(PASS_WORDS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_async_n,

  // result buffer states
  input  logic [1:0]              result_full,
  output logic                    result_release,
  output logic                    result_release_index,

  // reads of the full buffer
  output logic                    read_valid,
  output logic                    read_buffer,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic [63:0]             read_data,

  // east-edge pins
  output logic                    sum_out_valid,
  output logic [63:0]             sum_out_data,
  output logic                    sum_out_last,
  input  logic                    sum_out_ready,

  output logic                    busy
);

  localparam int QUEUE_ENTRIES = 4;

  // read side
  logic                    streaming;
  logic                    stream_buffer;
  logic [ADDRESS_BITS-1:0] read_word;
  logic [2:0]              slots;
  logic                    issue;
  logic                    issue_last;
  logic                    read_last;
  logic                    data_valid;
  logic                    data_last;

  // word queue
  logic [63:0]             queue_word [QUEUE_ENTRIES];
  logic                    queue_last [QUEUE_ENTRIES];
  logic [1:0]              queue_write_pointer;
  logic [1:0]              queue_read_pointer;
  logic [2:0]              queue_count;
  logic                    head_valid;
  logic                    pop;

  // output flops
  logic                    out_valid;

  // read issue
  assign issue = streaming && slots != 3'd0;
  assign issue_last = read_word == ADDRESS_BITS'(PASS_WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_buffer <= 1'b0;
      read_word <= '0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (!streaming) begin
        streaming <= result_full[stream_buffer];
      end else if (issue && issue_last) begin
        streaming <= 1'b0;
        stream_buffer <= !stream_buffer;
      end
      if (issue && issue_last) begin
        read_word <= '0;
      end else if (issue) begin
        read_word <= read_word + 1'b1;
      end
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= stream_buffer;
    read_address <= read_word;
    read_last <= issue_last;
    data_last <= read_last;
  end

  // The macro samples the last read at the end of this cycle.
  assign result_release = read_valid && read_last;
  assign result_release_index = read_buffer;

  // word queue
  always_ff @(posedge clk) begin
    if (data_valid) begin
      queue_word[queue_write_pointer] <= read_data;
      queue_last[queue_write_pointer] <= data_last;
    end
  end

  assign head_valid = queue_count != 3'd0;
  assign pop = head_valid && (!out_valid || sum_out_ready);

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

  // output flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (sum_out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // The last flag is a control output, so it is reset like valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_out_last <= 1'b0;
    end else if (pop) begin
      sum_out_last <= queue_last[queue_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sum_out_data <= queue_word[queue_read_pointer];
    end
  end

  // Valid is gated by the raw reset port to send no word in the very cycle in
  // which the reset is asserted.
  assign sum_out_valid = out_valid && rst_async_n;

  assign busy = streaming || read_valid || data_valid || head_valid || out_valid;

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk) rst_n === 1'b0) reset_seen = 1'b1;

  word_queue_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    queue_count <= 3'(QUEUE_ENTRIES) && slots <= 3'(QUEUE_ENTRIES));

endmodule
