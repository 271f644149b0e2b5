// Accumulator port: read one entry, add a merged contribution, saturate
module fp_accumulator_port (
  input  logic [fp_pkg::WINDOW_COLUMNS-1:0][fp_pkg::WINDOW_ROWS-1:0][fp_pkg::SUM_BITS-1:0] sums,
  input  logic [fp_pkg::COLUMN_BITS-1:0]                                                   column,
  input  logic [1:0]                                                                       row,
  input  logic [fp_pkg::CONTRIBUTION_BITS+1:0]                                             contribution,
  output logic [fp_pkg::SUM_BITS-1:0]                                                      result,
  output logic                                                                             saturated
);

  import fp_pkg::*;

  logic [SUM_BITS-1:0] current;
  logic [SUM_BITS:0]   total;

  // A port without a write may carry any column, and its result is dropped.
  assign current = sums[column][row];
  assign total = {1'b0, current} + (SUM_BITS + 1)'(contribution);
  assign saturated = total[SUM_BITS];
  assign result = saturated ? SUM_MAX : total[SUM_BITS-1:0];

endmodule
