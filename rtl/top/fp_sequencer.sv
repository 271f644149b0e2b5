// Bookkeeping of the top, with the states of the slab sets and result buffers
// and three pass counts. Passes are configured, sent and drained in order, and
// two-bit counts suffice. A pass may start once it is configured, and a view
// bank may be written while fewer than two configured passes wait to drain.
// The sequencer also forms the status levels for the bridge: busy from a
// count of the passes in flight and the units' activity, and one level for
// each kind of event that rises again for every further burst of events.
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

  // Passes begun and not yet out of the result buffers, at most: one in each
  // result buffer, two configured and not yet collected, and seven not yet
  // configured (one held at the broadcast's parser, four one-word slabs in
  // its reads and word queue, and one in each slab set).
  localparam int PASSES_IN_FLIGHT = 11;
  localparam int OPEN_BITS = $clog2(PASSES_IN_FLIGHT + 1);

  // An event level stays high and then low for these many core cycles, 9.6 ns
  // each at 800 ps, so that the fabric clock samples both phases even at the
  // fastest core clock.
  localparam int EVENT_HIGH = 12;
  localparam int EVENT_LOW = 12;
  localparam int PHASE_BITS = $clog2((EVENT_HIGH > EVENT_LOW ? EVENT_HIGH : EVENT_LOW) + 1);

  // event kinds
  localparam int OVERRUN_EVENT = 0;
  localparam int SATURATED_EVENT = 1;

  logic [1:0]                 configured_count;
  logic [1:0]                 sent_count;
  logic [1:0]                 drained_count;
  logic [1:0]                 undrained;
  logic                       pass_open;
  logic                       pass_begin;
  logic [OPEN_BITS-1:0]       passes_open;
  logic [TILES-1:0]           tile_busy;
  logic [TILES-1:0]           tile_saturated;
  logic [1:0]                 event_now;
  logic [1:0]                 event_level;
  logic [1:0]                 event_pending;
  logic [1:0][PHASE_BITS-1:0] event_phase;

  // slab sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_in_use <= '0;
      set_full <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (set_release && set_release_index == 1'(set)) begin
          set_in_use[set] <= 1'b0;
          set_full[set] <= 1'b0;
        end else begin
          if (set_claim && set_claim_index == 1'(set)) begin
            set_in_use[set] <= 1'b1;
          end
          if (slab_close && slab_close_set == 1'(set)) begin
            set_full[set] <= 1'b1;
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

  // passes in flight
  //
  // A pass begins with the claim of its first slab's set, and a claim in the
  // cycle in which the previous slab closes with pass end begins the next
  // one. It counts until the egress releases its result buffer, and from
  // there the egress's busy term holds the level until the last word is
  // taken. The count does not wait for that word at sum_out, because
  // sum_out_valid is gated by the raw core reset, which must reach no flop.
  assign pass_begin = set_claim && (!pass_open || (slab_close && slab_pass_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      passes_open <= '0;
    end else begin
      if (set_claim) begin
        pass_open <= 1'b1;
      end else if (slab_close && slab_pass_end) begin
        pass_open <= 1'b0;
      end
      passes_open <= passes_open + OPEN_BITS'(pass_begin) - OPEN_BITS'(result_release);
    end
  end

  // busy level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_busy <= '0;
      tile_saturated <= '0;
      core_busy_level <= 1'b0;
    end else begin
      tile_busy <= stat_busy;
      tile_saturated <= stat_saturated;
      core_busy_level <= ingress_busy || broadcast_busy || collector_busy || egress_busy
                      || set_in_use != '0 || result_claimed != '0 || tile_busy != '0
                      || passes_open != '0;
    end
  end

  // event levels
  //
  // An event raises the level, which stays high for EVENT_HIGH cycles and
  // then low for EVENT_LOW. Events during either phase set a pending flag,
  // which raises the level again once the low phase is over, so every burst
  // of events gives the bridge one more rising edge.
  assign event_now[OVERRUN_EVENT] = slab_overrun;
  assign event_now[SATURATED_EVENT] = tile_saturated != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_level <= '0;
      event_pending <= '0;
      event_phase <= '0;
    end else begin
      for (int kind = 0; kind < 2; kind++) begin
        if (event_phase[kind] != '0) begin
          event_phase[kind] <= event_phase[kind] - 1'b1;
          event_pending[kind] <= event_pending[kind] || event_now[kind];
        end else if (event_level[kind]) begin
          event_level[kind] <= 1'b0;
          event_phase[kind] <= PHASE_BITS'(EVENT_LOW - 1);
          event_pending[kind] <= event_pending[kind] || event_now[kind];
        end else if (event_pending[kind] || event_now[kind]) begin
          event_level[kind] <= 1'b1;
          event_phase[kind] <= PHASE_BITS'(EVENT_HIGH - 1);
          event_pending[kind] <= 1'b0;
        end
      end
    end
  end

  assign overrun_level = event_level[OVERRUN_EVENT];
  assign saturated_level = event_level[SATURATED_EVENT];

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

  // the count of passes in flight never wraps
  passes_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    passes_open <= OPEN_BITS'(PASSES_IN_FLIGHT) && !(result_release && passes_open == '0));

  // Every unit up to the result buffers holds only counted passes. The
  // ingress comes before the claim and the egress after the release.
  passes_counted: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    broadcast_busy || collector_busy || set_in_use != '0 || result_claimed != '0 || tile_busy != '0
    |-> passes_open != '0);

  // The egress is busy from the release until the last word is taken, and
  // the ingress until the claim, so the level has no gap in a pass.
  busy_in_pass: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ingress_busy || egress_busy || passes_open != '0 |=> core_busy_level);

endmodule
