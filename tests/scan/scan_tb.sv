// Scan shift through every chain of the gate-level fp_top with its tiles
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD = 10.0;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fabric_n = 1'b1;
  logic         vox_in_valid = 1'b0;
  logic [127:0] vox_in_data = '0;
  logic         vox_in_ready;
  logic         sum_out_valid;
  logic [63:0]  sum_out_data;
  logic         sum_out_last;
  logic         sum_out_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  fp_top dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_fabric = ~clk_fabric;

  // Pattern: a one walking through 16-bit frames, then alternating bits,
  // then a hash of the cycle. Each chain gets its own phase, so that two
  // chains crossed over show up as corruption.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < 48) begin
      return (cycle % 16) == ((cycle / 16 + chain) % 16);
    end
    if (cycle < 112) begin
      return logic'((cycle + chain) % 2);
    end
    return logic'(((cycle * 32'd2654435761) ^ (chain * 32'd40503)) >> 13);
  endfunction

  int cycles;
  int length [CHAINS];
  logic parity [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failures = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      compared[c] = 0;
      mismatches[c] = 0;
      unknown[c] = 0;
      scan_in[c] = pattern(c, 0);
    end

    // Outputs are sampled and inputs changed at the falling edge. After
    // rising edge k the last flop of a chain of L holds input bit k - L, and
    // every earlier sample is X, because the flops start unknown.
    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] == 0) begin
          if (!$isunknown(scan_out[c])) begin
            length[c] = k;
            parity[c] = scan_out[c] ^ pattern(c, 0);
          end
        end else begin
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else if (scan_out[c] !== (pattern(c, k - length[c]) ^ parity[c])) begin
            if (mismatches[c] < 4) begin
              $display("chain %0d: bit %0d of the pattern left as %b after edge %0d", c, k - length[c], scan_out[c], k);
            end
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern(c, k);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d parity %0d compared %0d mismatches %0d unknown %0d",
               c, length[c], length[c] ? int'(parity[c]) : -1, compared[c], mismatches[c], unknown[c]);
      if (length[c] == 0 || mismatches[c] != 0 || unknown[c] != 0 || compared[c] < 128) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("%0d chains lost or corrupted bits", failures);
    end
    $finish;
  end

endmodule
