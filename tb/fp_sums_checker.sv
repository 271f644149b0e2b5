// Sums receiver and checker for the fp_top testbench
module fp_sums_checker #(
  parameter int WORD_LIMIT = 16384,
  parameter int WINDOW = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        valid,
  input  logic [63:0] data,
  input  logic        last,
  output logic        ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PASS_WORDS = 16 * WINDOW;

  real period_ns = 0.888;
  real hold_ns = 0.1;
  real setup_ns = 0.02;

  logic [63:0] expected [WORD_LIMIT];
  int expected_count = 0;

  bit judge = 0;
  int received = 0;
  int mismatches = 0;
  int errors = 0;
  longint first_word_cycle = -1;
  longint last_word_cycle = -1;

  // Ready modes: 0 always high, 1 random with the given percentage high.
  // hold_low overrides both.
  int ready_mode = 0;
  int ready_percent = 50;
  bit hold_low = 0;
  int ready_low_cycles = 0;
  logic [31:0] random_state = 32'h5EED_0001;

  // handshake hold check
  bit waiting = 0;
  logic [63:0] waiting_data = '0;
  logic waiting_last = 1'b0;

  initial begin
    ready = 1'b0;
  end

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic seed(input int value);
    random_state = 32'h7F4A_7C15 ^ (value * 32'd2654435761);
    if (random_state == 0) begin
      random_state = 1;
    end
  endtask

  task automatic clear();
    for (int i = 0; i < WORD_LIMIT; i++) begin
      expected[i] = '0;
    end
    expected_count = 0;
  endtask

  task automatic load(input string path, input int count);
    clear();
    $readmemh(path, expected);
    expected_count = count;
  endtask

  task automatic restart();
    received = 0;
    first_word_cycle = -1;
    last_word_cycle = -1;
    waiting = 0;
  endtask

  task automatic report(input string message);
    errors++;
    $display("ERROR %t sums: %s", $realtime, message);
  endtask

  function automatic bit saturation_expected();
    for (int i = 0; i < expected_count; i++) begin
      if (expected[i][31:0] == 32'h0FFF_FFFF || expected[i][63:32] == 32'h0FFF_FFFF) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic compare(input logic [63:0] word, input logic word_last);
    int pass_index;
    int offset;
    bit expected_last;
    if (received >= expected_count) begin
      report($sformatf("word %0d beyond the %0d expected: 0x%016h", received, expected_count, word));
      received++;
      return;
    end
    pass_index = received / PASS_WORDS;
    offset = received % PASS_WORDS;
    expected_last = offset == PASS_WORDS - 1;
    if (word !== expected[received]) begin
      mismatches++;
      if (mismatches <= 12) begin
        report($sformatf("word %0d (pass %0d, tile %0d, column %0d, rows %0d and %0d): got 0x%016h, expected 0x%016h",
                         received, pass_index, offset / (2 * WINDOW), (offset % (2 * WINDOW)) / 2, 2 * (offset % 2),
                         2 * (offset % 2) + 1, word, expected[received]));
      end
      else begin
        errors++;
      end
    end
    if (word_last !== expected_last) begin
      report($sformatf("word %0d: sum_out_last is %b, expected %b", received, word_last, expected_last));
    end
    received++;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(hold_ns);
      if (hold_low) begin
        ready = 1'b0;
      end
      else if (ready_mode == 1) begin
        ready = int'(random_next() % 100) < ready_percent;
      end
      else begin
        ready = 1'b1;
      end

      #(period_ns - hold_ns - setup_ns);
      if (!ready) begin
        ready_low_cycles++;
      end
      if (judge && rst_n === 1'b1) begin
        if ($isunknown(valid)) begin
          report("sum_out_valid is unknown");
        end
        if (waiting && valid !== 1'b1) begin
          report("sum_out_valid dropped before the word was taken");
        end
        else if (waiting && (data !== waiting_data || last !== waiting_last)) begin
          report("sum_out_data or sum_out_last changed before the word was taken");
        end
        if (valid === 1'b1 && ready) begin
          compare(data, last);
          if (first_word_cycle < 0) begin
            first_word_cycle = cycle;
          end
          last_word_cycle = cycle;
          waiting = 0;
        end
        else begin
          waiting = valid === 1'b1;
          waiting_data = data;
          waiting_last = last;
        end
      end
      else begin
        waiting = 0;
      end
    end
  end

endmodule
