// Wrappers for the equivalence of the transaxial merge with its release 1.0
// form (fp_transaxial_merge_1_0, made from that release's source by the make
// target): 1.0's merge with its miss input tied low, against the current
// merge, which has no miss input. MISS is 0 for the proof and 1 for the bad
// input that the proof must reject.
module gold_merge #(parameter bit MISS = 1'b0) (
  input  logic clk, input logic rst_n,
  input  logic in_valid, output logic in_ready, input logic in_last,
  input  logic signed [23:0] in_ulo, input logic signed [23:0] in_uhi,
  output logic row_accept, output logic row_advance,
  output logic seg_valid, input logic seg_ready, output logic seg_last,
  output logic [2:0] seg_column, output logic [9:0] seg_overlap, output logic busy);
  fp_transaxial_merge_1_0 u (.clk, .rst_n, .in_valid, .in_ready, .in_last, .in_miss(MISS), .in_ulo, .in_uhi,
    .row_accept, .row_advance, .seg_valid, .seg_ready, .seg_last, .seg_column, .seg_overlap, .busy);
endmodule
module gate_merge (
  input  logic clk, input logic rst_n,
  input  logic in_valid, output logic in_ready, input logic in_last,
  input  logic signed [23:0] in_ulo, input logic signed [23:0] in_uhi,
  output logic row_accept, output logic row_advance,
  output logic seg_valid, input logic seg_ready, output logic seg_last,
  output logic [2:0] seg_column, output logic [9:0] seg_overlap, output logic busy);
  fp_transaxial_merge u (.clk, .rst_n, .in_valid, .in_ready, .in_last, .in_ulo, .in_uhi,
    .row_accept, .row_advance, .seg_valid, .seg_ready, .seg_last, .seg_column, .seg_overlap, .busy);
endmodule
