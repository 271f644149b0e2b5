// Register stage on a long wire, cleared by reset when RESET is set
module fp_feeder #(
  parameter int   WIDTH = 1,
  parameter logic RESET = 1'b1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (RESET) begin : g_cleared
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        q <= '0;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      q <= d;
    end
  end

endmodule
