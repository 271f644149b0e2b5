// Wrappers for the equivalence of the segment queue with its release 1.1
// form (fp_segment_queue_1_1, made from that release's source by the make
// target), at the width and depth of the axial merge's queue. The gate side
// takes either the current queue or a bad copy that the proof must reject.
module gold_queue (
  input  logic clk, input logic rst_n,
  input  logic push, input logic [178:0] push_entry, output logic push_ready,
  input  logic [1:0] pops, output logic head_valid, output logic [178:0] head,
  output logic next_valid, output logic [178:0] next);
  fp_segment_queue_1_1 #(.WIDTH(179), .DEPTH(3)) u (.clk, .rst_n, .push, .push_entry, .push_ready,
    .pops, .head_valid, .head, .next_valid, .next);
endmodule
module gate_queue (
  input  logic clk, input logic rst_n,
  input  logic push, input logic [178:0] push_entry, output logic push_ready,
  input  logic [1:0] pops, output logic head_valid, output logic [178:0] head,
  output logic next_valid, output logic [178:0] next);
  fp_segment_queue #(.WIDTH(179), .DEPTH(3)) u (.clk, .rst_n, .push, .push_entry, .push_ready,
    .pops, .head_valid, .head, .next_valid, .next);
endmodule
