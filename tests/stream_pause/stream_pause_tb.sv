// The held testbench with its voxel stream paused by the host program
module stream_pause_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] HOST_END = 8'h00;
  localparam logic [7:0] HOST_WAIT_BEATS = 8'h03;

  fp_tb bench ();

  int total_beats = 0;
  int released = 0;
  logic [63:0] entry;

  // The sender offers beats only up to the count that the host program's
  // latest wait for beats names, and all of them once the program has
  // ended. The case is loaded at time 0 and the sender enabled only after
  // the resets, so the hold is in place before the first beat.
  initial begin
    #1;
    if (bench.sender.enable || bench.sender.accepted != 0) begin
      bench.report("the sender started before the stream was held");
    end
    total_beats = bench.sender.beat_count;
    bench.sender.beat_count = 0;
    forever begin
      @(posedge bench.clk_core);
      entry = bench.host_program[bench.host_pc];
      if (entry[63:56] == HOST_END && released < total_beats) begin
        released = total_beats;
        $display("stream released to its end, beat %0d, at core cycle %0d", released, bench.core_cycle);
      end
      else if (bench.host_running && entry[63:56] == HOST_WAIT_BEATS && int'(entry[55:32]) > released) begin
        released = int'(entry[55:32]);
        if (released > total_beats) begin
          bench.report($sformatf("host entry %0d waits for beat %0d of %0d", bench.host_pc, released, total_beats));
          released = total_beats;
        end
        $display("stream released to beat %0d of %0d at core cycle %0d", released, total_beats, bench.core_cycle);
      end
      bench.sender.beat_count = released;
    end
  end

endmodule
