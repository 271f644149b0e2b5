// Reset synchronizer: asserts with the input, releases two edges later
module fp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // The kit's scan flops have no asynchronous reset, so the raw reset is
  // ANDed in behind the flops to assert the output at once.
  always_ff @(posedge clk) begin
    first_stage <= rst_async_n;
    second_stage <= first_stage;
  end

  assign rst_sync_n = scan_mode ? rst_async_n : (second_stage & rst_async_n);

endmodule
