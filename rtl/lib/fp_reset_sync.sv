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
  // The bypass is a kit cell because synthesis built the mux with a
  // redundant term on the raw reset, which left it a path to every flop in
  // functional mode.
  logic functional_mode;

  assign functional_mode = ~scan_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_async_n),
    .B1 (functional_mode),
    .B2 (second_stage),
    .Y  (rst_sync_n)
  );

endmodule
