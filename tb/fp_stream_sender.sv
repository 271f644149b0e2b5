// Voxel beat sender for the fp_top testbench
module fp_stream_sender #(
  parameter int BEAT_LIMIT = 65536
) (
  input  logic         clk,
  input  longint       cycle,
  output logic         valid,
  output logic [127:0] data,
  input  logic         ready
);

  timeunit 1ns;
  timeprecision 1ps;

  real period_ns = 0.888;
  real hold_ns = 0.1;
  real setup_ns = 0.02;

  logic [127:0] beats [BEAT_LIMIT];
  int beat_count = 0;

  // progress
  bit enable = 0;
  bit pending = 0;
  int next_beat = 0;
  int accepted = 0;
  int stall_cycles = 0;
  longint first_accept_cycle = -1;

  // Random gaps between beats, in percent. The generator is our own, so a
  // seed gives the same run in every simulator.
  int gap_percent = 0;
  int gap_left = 0;
  logic [31:0] random_state = 32'h0BAD_5EED;

  // stream shape found by parse()
  int passes = 0;
  int slabs = 0;
  int overrun_slabs = 0;
  int longest_slab = 0;
  int parse_errors = 0;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic seed(input int value);
    random_state = 32'h9E37_79B9 ^ value;
    if (random_state == 0) begin
      random_state = 1;
    end
  endtask

  task automatic clear();
    for (int i = 0; i < BEAT_LIMIT; i++) begin
      beats[i] = '0;
    end
    beat_count = 0;
  endtask

  task automatic load(input string path, input int count);
    clear();
    $readmemh(path, beats);
    beat_count = count;
  endtask

  // Puts the sender back at beat 0 without dropping valid, as after a
  // core reset that lost the stream.
  task automatic restart();
    next_beat = 0;
    accepted = 0;
    first_accept_cycle = -1;
    gap_left = 0;
    pending = enable && beat_count > 0;
    valid = pending;
    data = beats[0];
  endtask

  function automatic logic [63:0] word(input int index);
    logic [127:0] beat;
    beat = beats[index / 2];
    return index % 2 ? beat[127:64] : beat[63:0];
  endfunction

  // Walks the descriptors to count slabs and passes and to find slabs
  // longer than the 1024 words of a slab buffer set.
  task automatic parse();
    int position = 0;
    int slab_words = 0;
    logic [63:0] descriptor;
    passes = 0;
    slabs = 0;
    overrun_slabs = 0;
    longest_slab = 0;
    parse_errors = 0;
    while (position < 2 * beat_count) begin
      descriptor = word(position);
      if (descriptor[61:41] != 0) begin
        parse_errors++;
      end
      position += 1 + int'(descriptor[40:30]);
      slab_words += 1 + int'(descriptor[40:30]);
      if (descriptor[62]) begin
        slabs++;
        if (slab_words > longest_slab) begin
          longest_slab = slab_words;
        end
        if (slab_words > 1024) begin
          overrun_slabs++;
        end
        if (descriptor[63]) begin
          passes++;
        end
        slab_words = 0;
        position += position & 1;
      end
      else if (descriptor[63]) begin
        parse_errors++;
      end
    end
    if (position != 2 * beat_count || slab_words != 0) begin
      parse_errors++;
    end
  endtask

  // one beat a cycle while ready allows
  initial begin
    forever begin
      @(posedge clk);
      #(hold_ns);
      if (!pending && enable && next_beat < beat_count) begin
        if (gap_left > 0) begin
          gap_left--;
        end
        else begin
          pending = 1'b1;
        end
      end
      valid = pending;
      if (pending) begin
        data = beats[next_beat];
      end

      #(period_ns - hold_ns - setup_ns);
      if (valid && ready) begin
        accepted++;
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
        end
        next_beat++;
        pending = 1'b0;
        if (gap_percent > 0 && int'(random_next() % 100) < gap_percent) begin
          gap_left = 1 + int'(random_next() % 8);
        end
      end
      else if (valid) begin
        stall_cycles++;
      end
    end
  end

endmodule
