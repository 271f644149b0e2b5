// Bookkeeping of the top, with the states of the slab sets and result buffers
// and three pass counts. Passes are configured, sent and drained in order, and
// two-bit counts suffice. A pass may start once it is configured, and a view
// bank may be written while fewer than two configured passes wait to drain.
// The sequencer also forms the status levels for the bridge.
module fp_sequencer
  import fp_pkg::*;
#(
  localparam int WORD_BITS = $clog2(SLAB_WORDS) + 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // slab writer
  input  logic                      set_claim,
  input  logic                      set_claim_index,
  input  logic                      slab_close,
  input  logic                      slab_close_set,
  input  logic [WORD_BITS-1:0]      slab_words,
  input  logic                      slab_pass_end,
  input  logic                      slab_overrun,
  input  logic                      slab_overrun_set,

  // broadcast
  input  logic                      set_release,
  input  logic                      set_release_index,
  input  logic                      pass_sent,
  output logic [1:0]                set_in_use,
  output logic [1:0]                set_full,
  output logic [1:0][WORD_BITS-1:0] set_words,
  output logic [1:0]                set_pass_end,
  output logic                      pass_configured,

  // configuration distributor
  input  logic                      config_written,
  output logic                      bank_free,
  output logic                      config_bank,

  // result collector and egress
  input  logic                      result_claim,
  input  logic                      result_claim_index,
  input  logic                      pass_collected,
  input  logic                      pass_collected_index,
  input  logic                      result_release,
  input  logic                      result_release_index,
  output logic [1:0]                result_claimed,
  output logic [1:0]                result_full,

  // activity and tile status
  input  logic                      ingress_busy,
  input  logic                      broadcast_busy,
  input  logic                      collector_busy,
  input  logic                      egress_busy,
  input  logic [TILES-1:0]          stat_busy,
  input  logic [TILES-1:0]          stat_saturated,

  // status levels for the bridge
  output logic                      core_busy_level,
  output logic                      overrun_level,
  output logic                      saturated_level
);

  // A saturation is held for at least this many core cycles, several fabric
  // periods, for the bridge to sample it on the fabric clock.
  localparam int SATURATED_HOLD = 15;

  logic [1:0]       set_overrun;
  logic [1:0]       configured_count;
  logic [1:0]       sent_count;
  logic [1:0]       drained_count;
  logic [1:0]       undrained;
  logic [TILES-1:0] tile_busy;
  logic [TILES-1:0] tile_saturated;
  logic [3:0]       saturated_hold;

  // slab sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_in_use <= '0;
      set_full <= '0;
      set_overrun <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (set_release && set_release_index == 1'(set)) begin
          set_in_use[set] <= 1'b0;
          set_full[set] <= 1'b0;
          set_overrun[set] <= 1'b0;
        end else begin
          if (set_claim && set_claim_index == 1'(set)) begin
            set_in_use[set] <= 1'b1;
          end
          if (slab_close && slab_close_set == 1'(set)) begin
            set_full[set] <= 1'b1;
          end
          if (slab_overrun && slab_overrun_set == 1'(set)) begin
            set_overrun[set] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (slab_close && slab_close_set == 1'(set)) begin
        set_words[set] <= slab_words;
        set_pass_end[set] <= slab_pass_end;
      end
    end
  end

  // result buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_claimed <= '0;
      result_full <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (result_release && result_release_index == 1'(buffer)) begin
          result_claimed[buffer] <= 1'b0;
          result_full[buffer] <= 1'b0;
        end else begin
          if (result_claim && result_claim_index == 1'(buffer)) begin
            result_claimed[buffer] <= 1'b1;
          end
          if (pass_collected && pass_collected_index == 1'(buffer)) begin
            result_full[buffer] <= 1'b1;
          end
        end
      end
    end
  end

  // pass counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configured_count <= '0;
      sent_count <= '0;
      drained_count <= '0;
    end else begin
      configured_count <= configured_count + 2'(config_written);
      sent_count <= sent_count + 2'(pass_sent);
      drained_count <= drained_count + 2'(pass_collected);
    end
  end

  assign undrained = configured_count - drained_count;
  assign pass_configured = configured_count != sent_count;
  assign bank_free = !undrained[1];
  assign config_bank = configured_count[0];

  // status levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_busy <= '0;
      tile_saturated <= '0;
      saturated_hold <= '0;
      core_busy_level <= 1'b0;
      overrun_level <= 1'b0;
      saturated_level <= 1'b0;
    end else begin
      tile_busy <= stat_busy;
      tile_saturated <= stat_saturated;
      if (tile_saturated != '0) begin
        saturated_hold <= 4'(SATURATED_HOLD);
      end else if (saturated_hold != '0) begin
        saturated_hold <= saturated_hold - 1'b1;
      end
      core_busy_level <= ingress_busy || broadcast_busy || collector_busy || egress_busy
                      || set_in_use != '0 || result_claimed != '0 || tile_busy != '0;
      overrun_level <= set_overrun != '0;
      saturated_level <= tile_saturated != '0 || saturated_hold != '0;
    end
  end

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk) rst_n === 1'b0) reset_seen = 1'b1;

  // set and buffer order
  claim_free_set: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    set_claim |-> !set_in_use[set_claim_index]);

  close_claimed_set: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    slab_close |-> set_in_use[slab_close_set] && !set_full[slab_close_set]);

  release_full_set: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    set_release |-> set_full[set_release_index]);

  claim_free_buffer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    result_claim |-> !result_claimed[result_claim_index]);

  release_full_buffer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    result_release |-> result_full[result_release_index]);

  // configured, sent and drained stay in order
  pass_order: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    undrained <= 2'd2 && 2'(configured_count - sent_count) <= undrained);

endmodule
