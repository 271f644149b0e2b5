// Two banks of the nine view parameters, written over the configuration bus.
// Each parameter register sits behind its own clock gate. Unlike the other
// gates in the tile, these are not forced on during reset: the banks have no
// reset and must keep their contents across a core reset, so a write is only
// taken out of reset.
module fp_view_registers
  import fp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  cfg_valid,
  input  logic [4:0]                            cfg_address,
  input  logic [PARAM_BITS-1:0]                 cfg_data,
  output logic [1:0][PARAMS-1:0][PARAM_BITS-1:0] view
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar index = 0; index < PARAMS; index++) begin : g_param
      logic                  write_enable;
      logic                  gated_clk;
      logic [PARAM_BITS-1:0] value;

      assign write_enable = rst_n && cfg_valid && cfg_address[4] == 1'(bank) && cfg_address[3:0] == 4'(index);

      fp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= cfg_data;
      end

      assign view[bank][index] = value;
    end
  end

endmodule
