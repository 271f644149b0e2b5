// Shift queue of segments: the head is always entry 0, up to two pops a cycle
module fp_segment_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  output logic             push_ready,

  input  logic [1:0]       pops,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic             next_valid,
  output logic [WIDTH-1:0] next
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  logic [DEPTH-1:0]            shifted_valid;
  logic [DEPTH-1:0][WIDTH-1:0] shifted_entry;
  logic [DEPTH-1:0]            load;

  // Ready depends on the registered fill alone, so that the transaxial walk
  // loop never waits on this cycle's pops.
  assign push_ready = !valid[DEPTH-1];

  assign head_valid = valid[0];
  assign head = entry[0];
  assign next_valid = valid[1];
  assign next = entry[1];

  // shift out the pops
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      shifted_valid[e] = 1'b0;
      shifted_entry[e] = entry[e];
      for (int s = 0; s < 3; s++) begin
        if (pops == 2'(s) && e + s < DEPTH) begin
          shifted_valid[e] = valid[e+s];
          shifted_entry[e] = entry[e+s];
        end
      end
    end
  end

  // push into the first free entry
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (e == 0) begin
        load[e] = push && !shifted_valid[e];
      end else begin
        load[e] = push && !shifted_valid[e] && shifted_valid[e-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= shifted_valid | load;
    end
  end

  // An entry only moves on a push or a pop, so idle cycles clock no entry.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (load[e]) begin
        entry[e] <= push_entry;
      end else if (pops != 2'd0) begin
        entry[e] <= shifted_entry[e];
      end
    end
  end

endmodule
