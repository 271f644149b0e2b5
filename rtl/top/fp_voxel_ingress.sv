// West-edge receiver of the voxel stream. Every beat is captured in flops at
// the pins and moves on to an output register for the slab writer, or waits
// in a two-entry skid buffer while that register is held. The ready flop is
// cleared unless the output register and skid buffer can take two more beats,
// the one in the pin flops and one sent while the ready flop still shows high.
module fp_voxel_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,

  // stream pins
  input  logic         vox_in_valid,
  input  logic [127:0] vox_in_data,
  output logic         vox_in_ready,

  // towards the slab writer
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_ready,

  output logic         busy
);

  logic         pin_valid;
  logic [127:0] pin_data;
  logic         ready_flop;

  logic [127:0] skid_data [2];
  logic [1:0]   skid_count;
  logic         skid_write_pointer;
  logic         skid_read_pointer;
  logic         skid_empty;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   next_skid_count;

  logic         out_valid;
  logic         out_free;
  logic         out_load;
  logic         next_out_valid;

  // pin flops
  always_ff @(posedge clk) begin
    pin_data <= vox_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= vox_in_valid && ready_flop;
    end
  end

  // Ready is gated by the raw reset port to refuse a beat in the very cycle
  // in which the reset is asserted.
  assign vox_in_ready = ready_flop && rst_async_n;

  // output register, loaded from the skid head first
  assign skid_empty = skid_count == 2'd0;
  assign out_free = !out_valid || beat_ready;
  assign out_load = out_free && (!skid_empty || pin_valid);
  assign skid_pop = out_load && !skid_empty;
  assign skid_push = pin_valid && !(out_load && skid_empty);
  assign next_skid_count = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign next_out_valid = out_load || !out_free;

  always_ff @(posedge clk) begin
    if (out_load) begin
      beat_data <= skid_empty ? pin_data : skid_data[skid_read_pointer];
    end
    if (skid_push) begin
      skid_data[skid_write_pointer] <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      ready_flop <= 1'b0;
    end else begin
      out_valid <= next_out_valid;
      skid_count <= next_skid_count;
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      ready_flop <= 3'(next_out_valid) + 3'(next_skid_count) + 3'(ready_flop) <= 3'd2;
    end
  end

  assign beat_valid = out_valid;
  assign busy = out_valid || pin_valid;

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk) rst_n === 1'b0) reset_seen = 1'b1;

  // the skid buffer never overflows
  skid_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(skid_count == 2'd2 && skid_push && !skid_pop));

endmodule
