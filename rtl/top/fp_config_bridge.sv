// Apply handshake between the fabric and core clocks, and status back
//
// The fabric raises request on an accepted APPLY and drops it on the
// synchronised acknowledge. The core acknowledges after the distributor's
// apply_done and drops it once the request has gone, and the table stays
// frozen until the acknowledge is seen low again. Both halves are reset by the
// core reset alone, so a fabric reset never cuts an apply short, and after a
// core reset the core half serves no request until it has seen it low.
module fp_config_bridge (
  input  logic clk_fabric,
  input  logic clk_core,
  input  logic rst_fabric_n,
  input  logic rst_core_n,
  input  logic rst_core_async_n,
  input  logic scan_mode,

  // fabric side
  input  logic apply_request,
  output logic apply_pending,
  output logic core_in_reset,
  output logic core_busy,
  output logic overrun_seen,
  output logic saturated_seen,

  // core side
  output logic apply_start,
  input  logic apply_done,
  input  logic core_busy_level,
  input  logic overrun_level,
  input  logic saturated_level
);

  logic rst_core_fabric_n;
  logic request;
  logic request_seen;
  logic request_low_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic overrun_fabric;
  logic overrun_fabric_last;
  logic saturated_fabric;
  logic saturated_fabric_last;

  // Not used, because an apply in flight must outlive a fabric reset
  logic unused_fabric_reset;
  assign unused_fabric_reset = rst_fabric_n;

  // core reset in the fabric domain
  fp_reset_sync u_core_reset_sync (
    .clk         (clk_fabric),
    .rst_async_n (rst_core_async_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_core_fabric_n)
  );

  always_ff @(posedge clk_fabric) begin
    if (!rst_core_fabric_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // fabric half of the handshake
  fp_sync_bit u_acknowledge_sync (
    .clk   (clk_fabric),
    .rst_n (rst_core_fabric_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  always_ff @(posedge clk_fabric) begin
    if (!rst_core_fabric_n) begin
      request <= 1'b0;
    end else if (apply_request) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  assign apply_pending = request || acknowledge_seen;

  // core half of the handshake
  //
  // The synchroniser resets to 1, so the request counts as low only once it
  // has been sampled low after the reset. A reset too short to reach the
  // fabric half then leaves the old request unserved rather than repeated.
  fp_sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_low_seen <= 1'b0;
    end else if (!request_seen) begin
      request_low_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end else if (apply_done) begin
      acknowledge <= 1'b1;
    end
  end

  assign apply_start = request_seen && request_low_seen && !acknowledge;

  // Status levels are synchronised under the core reset too, so a fabric
  // reset alone does not turn a level that is still high into a new event.
  // The sequencer holds each event level high for at least four core cycles
  // (3.2 ns at 800 ps), longer than a fabric cycle, so no event slips between
  // samples. It then holds it low for at least eight (6.4 ns), over three
  // fabric cycles, so that the next rise is seen as an edge of its own.
  fp_sync_bit u_busy_sync (
    .clk   (clk_fabric),
    .rst_n (rst_core_fabric_n),
    .d     (core_busy_level),
    .q     (core_busy)
  );

  fp_sync_bit u_overrun_sync (
    .clk   (clk_fabric),
    .rst_n (rst_core_fabric_n),
    .d     (overrun_level),
    .q     (overrun_fabric)
  );

  fp_sync_bit u_saturated_sync (
    .clk   (clk_fabric),
    .rst_n (rst_core_fabric_n),
    .d     (saturated_level),
    .q     (saturated_fabric)
  );

  // rising edges
  always_ff @(posedge clk_fabric) begin
    if (!rst_core_fabric_n) begin
      overrun_fabric_last <= 1'b0;
      saturated_fabric_last <= 1'b0;
    end else begin
      overrun_fabric_last <= overrun_fabric;
      saturated_fabric_last <= saturated_fabric;
    end
  end

  assign overrun_seen = overrun_fabric && !overrun_fabric_last;
  assign saturated_seen = saturated_fabric && !saturated_fabric_last;

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit rst_core_fabric_n_seen = 1'b0;
  cover property (@(posedge clk_fabric) rst_core_fabric_n === 1'b0) rst_core_fabric_n_seen = 1'b1;
  bit rst_core_n_seen = 1'b0;
  cover property (@(posedge clk_core) rst_core_n === 1'b0) rst_core_n_seen = 1'b1;

  // checks
  request_only_when_idle : assert property (
    @(posedge clk_fabric) disable iff (!rst_core_fabric_n || !rst_core_fabric_n_seen)
    apply_request |-> !apply_pending
  );

  done_only_when_started : assert property (
    @(posedge clk_core) disable iff (!rst_core_n || !rst_core_n_seen)
    apply_done |-> apply_start
  );

  overrun_held : assert property (
    @(posedge clk_core) disable iff (!rst_core_n || !rst_core_n_seen)
    $fell(overrun_level) |-> $past(overrun_level, 2) && $past(overrun_level, 3) && $past(overrun_level, 4)
  );

  saturated_held : assert property (
    @(posedge clk_core) disable iff (!rst_core_n || !rst_core_n_seen)
    $fell(saturated_level) |-> $past(saturated_level, 2) && $past(saturated_level, 3) && $past(saturated_level, 4)
  );

  overrun_low : assert property (
    @(posedge clk_core) disable iff (!rst_core_n || !rst_core_n_seen)
    $rose(overrun_level) |-> !$past(overrun_level, 2) && !$past(overrun_level, 3) && !$past(overrun_level, 4)
      && !$past(overrun_level, 5) && !$past(overrun_level, 6) && !$past(overrun_level, 7) && !$past(overrun_level, 8)
  );

  saturated_low : assert property (
    @(posedge clk_core) disable iff (!rst_core_n || !rst_core_n_seen)
    $rose(saturated_level) |-> !$past(saturated_level, 2) && !$past(saturated_level, 3) && !$past(saturated_level, 4)
      && !$past(saturated_level, 5) && !$past(saturated_level, 6) && !$past(saturated_level, 7) && !$past(saturated_level, 8)
  );

endmodule
