// Four-state reset of the gate-level fp_top with its tiles
`timescale 1ps/1ps

module reset_tb;

  localparam int CORE_PERIOD = 888;
  localparam int FABRIC_PERIOD = 2000;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 64;
  localparam int TILES = 8;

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
  logic         sum_out_ready = 1'b1;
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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  fp_top dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  // control outputs of the top and of every tile
  logic [4:0]             top_controls;
  logic [TILES-1:0][4:0]  tile_controls;

  assign top_controls = {vox_in_ready, sum_out_valid, sum_out_last, ahb_hreadyout, ahb_hresp};

  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    fp_tile_probe #(.TILE(t)) u_probe (.controls(tile_controls[t]));
  end

  int unknown_samples = 0;
  int checked_samples = 0;
  bit checking = 1'b0;
  logic [4:0]            top_seen_unknown = '0;
  logic [TILES-1:0][4:0] tile_seen_unknown = '0;
  string top_names [5] = '{"ahb_hresp", "ahb_hreadyout", "sum_out_last", "sum_out_valid", "vox_in_ready"};
  string tile_names [5] = '{"stat_saturated", "stat_busy", "drain_valid", "drain_req", "run_credit"};

  function automatic void check_controls(string phase);
    checked_samples++;
    for (int b = 0; b < 5; b++) begin
      top_seen_unknown[b] |= $isunknown(top_controls[b]);
      for (int t = 0; t < TILES; t++) begin
        tile_seen_unknown[t][b] |= $isunknown(tile_controls[t][b]);
      end
    end
    if ($isunknown(top_controls)) begin
      unknown_samples++;
      $display("X at %0t ps (%s): vox_in_ready=%b sum_out_valid=%b sum_out_last=%b ahb_hreadyout=%b ahb_hresp=%b",
               $time, phase, vox_in_ready, sum_out_valid, sum_out_last, ahb_hreadyout, ahb_hresp);
    end
    for (int t = 0; t < TILES; t++) begin
      if ($isunknown(tile_controls[t])) begin
        unknown_samples++;
        $display("X at %0t ps (%s): u_tile_%0d run_credit=%b drain_req=%b drain_valid=%b stat_busy=%b stat_saturated=%b",
                 $time, phase, t, tile_controls[t][4], tile_controls[t][3], tile_controls[t][2],
                 tile_controls[t][1], tile_controls[t][0]);
      end
    end
  endfunction

  string phase = "reset";

  always @(negedge clk_core) begin
    if (checking) begin
      check_controls(phase);
    end
  end

  initial begin
    // a third of a cycle in from X, then both resets
    #(CORE_PERIOD / 3);
    rst_core_n = 1'b0;
    #1;
    if (vox_in_ready !== 1'b0 || sum_out_valid !== 1'b0) begin
      $error("vox_in_ready=%b sum_out_valid=%b 1 ps after rst_core_n fell", vox_in_ready, sum_out_valid);
    end
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;

    // hold, then check the last cycles in reset
    repeat (RESET_CYCLES - 4) @(posedge clk_core);
    checking = 1'b1;
    repeat (4) @(posedge clk_core);

    // The fabric reset is released after a falling edge, so synchronously to
    // clk_fabric, and the core reset at an arbitrary time.
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    #(CORE_PERIOD / 5);
    rst_core_n = 1'b1;
    phase = "after release";

    repeat (RUN_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b0;

    $display("RESET checked %0d samples of %0d control outputs, %0d with X or Z",
             checked_samples, 5 + 5 * TILES, unknown_samples);
    for (int b = 0; b < 5; b++) begin
      if (top_seen_unknown[b]) begin
        $display("RESET unknown: %s", top_names[b]);
      end
      for (int t = 0; t < TILES; t++) begin
        if (tile_seen_unknown[t][b]) begin
          $display("RESET unknown: u_tile_%0d.%s", t, tile_names[b]);
        end
      end
    end
    if (unknown_samples != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule

// Tile controls by hierarchical name, so that the bench needs no edit when
// the top's netlist renames its nets.
module fp_tile_probe #(parameter int TILE = 0) (output logic [4:0] controls);
  case (TILE)
    0: assign controls = {reset_tb.dut.u_tile_0.run_credit, reset_tb.dut.u_tile_0.drain_req,
                          reset_tb.dut.u_tile_0.drain_valid, reset_tb.dut.u_tile_0.stat_busy,
                          reset_tb.dut.u_tile_0.stat_saturated};
    1: assign controls = {reset_tb.dut.u_tile_1.run_credit, reset_tb.dut.u_tile_1.drain_req,
                          reset_tb.dut.u_tile_1.drain_valid, reset_tb.dut.u_tile_1.stat_busy,
                          reset_tb.dut.u_tile_1.stat_saturated};
    2: assign controls = {reset_tb.dut.u_tile_2.run_credit, reset_tb.dut.u_tile_2.drain_req,
                          reset_tb.dut.u_tile_2.drain_valid, reset_tb.dut.u_tile_2.stat_busy,
                          reset_tb.dut.u_tile_2.stat_saturated};
    3: assign controls = {reset_tb.dut.u_tile_3.run_credit, reset_tb.dut.u_tile_3.drain_req,
                          reset_tb.dut.u_tile_3.drain_valid, reset_tb.dut.u_tile_3.stat_busy,
                          reset_tb.dut.u_tile_3.stat_saturated};
    4: assign controls = {reset_tb.dut.u_tile_4.run_credit, reset_tb.dut.u_tile_4.drain_req,
                          reset_tb.dut.u_tile_4.drain_valid, reset_tb.dut.u_tile_4.stat_busy,
                          reset_tb.dut.u_tile_4.stat_saturated};
    5: assign controls = {reset_tb.dut.u_tile_5.run_credit, reset_tb.dut.u_tile_5.drain_req,
                          reset_tb.dut.u_tile_5.drain_valid, reset_tb.dut.u_tile_5.stat_busy,
                          reset_tb.dut.u_tile_5.stat_saturated};
    6: assign controls = {reset_tb.dut.u_tile_6.run_credit, reset_tb.dut.u_tile_6.drain_req,
                          reset_tb.dut.u_tile_6.drain_valid, reset_tb.dut.u_tile_6.stat_busy,
                          reset_tb.dut.u_tile_6.stat_saturated};
    default: assign controls = {reset_tb.dut.u_tile_7.run_credit, reset_tb.dut.u_tile_7.drain_req,
                                reset_tb.dut.u_tile_7.drain_valid, reset_tb.dut.u_tile_7.stat_busy,
                                reset_tb.dut.u_tile_7.stat_saturated};
  endcase
endmodule
