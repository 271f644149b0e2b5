// Reset synchronizer: the reset reaches the domain's flops two edges after it
// is asserted or released
module fp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_async_n;
    second_stage <= first_stage;
  end

  // Ports that must stop at once gate themselves with the raw reset, so the
  // domain's flops see only the synchronized one.
  assign rst_sync_n = scan_mode ? rst_async_n : second_stage;

endmodule
