// Overlap of an interval with one cell, in quarter codes clamped to 1023
module fp_cell_overlap (
  input  logic                                   at_first,
  input  logic                                   at_last,
  input  logic [11:0]                            lo_offset,
  input  logic [12:0]                            hi_offset,
  output logic [fp_pkg::OVERLAP_BITS-1:0]        overlap
);

  logic [12:0] right;
  logic [12:0] left;
  // The overlap format drops the two low bits of the length.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] length;
  /* verilator lint_on UNUSEDSIGNAL */

  assign right = at_last ? hi_offset : 13'd4096;
  assign left = at_first ? {1'b0, lo_offset} : 13'd0;
  assign length = right - left;

  // A whole cell is 4096, the only length with bit 12 set.
  assign overlap = length[12] ? '1 : length[11:2];

endmodule
