// Four-entry queue of voxel rows and pass-end tokens between the tile's input
// flops and the boundary mapper. The head always sits in entry 0 and the
// entries shift down on a pop, so the mapper's first stage sees flops rather
// than a read multiplexer. The broadcast only sends while it holds a credit,
// so a push never finds the queue full, and the tile turns each pop into one
// credit.
module fp_voxel_queue
  import fp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // from the tile's input flops
  input  logic                    in_valid,
  input  logic                    in_last,
  input  logic [4*VOXEL_BITS-1:0] in_data,
  input  logic [COORD_BITS-1:0]   in_x,
  input  logic [COORD_BITS-1:0]   in_y,
  input  logic [COORD_BITS-1:0]   in_z,

  // to the boundary mapper
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic                    out_last,
  output logic [4*VOXEL_BITS-1:0] out_data,
  output logic [COORD_BITS-1:0]   out_x,
  output logic [COORD_BITS-1:0]   out_y,
  output logic [COORD_BITS-1:0]   out_z,

  output logic                    pop
);

  logic                    entry_last [QUEUE_DEPTH];
  logic [4*VOXEL_BITS-1:0] entry_data [QUEUE_DEPTH];
  logic [COORD_BITS-1:0]   entry_x [QUEUE_DEPTH];
  logic [COORD_BITS-1:0]   entry_y [QUEUE_DEPTH];
  logic [COORD_BITS-1:0]   entry_z [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  occupied;
  logic [QUEUE_DEPTH-1:0]  write_select;

  assign pop = occupied[0] && out_ready;

  // A push lands behind the last row that stays, which is one entry lower
  // when the head leaves in the same cycle.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_select
    logic above_free;
    logic below_taken;

    if (entry == QUEUE_DEPTH - 1) begin : g_top
      assign above_free = 1'b1;
    end else begin : g_inner
      assign above_free = !occupied[entry+1];
    end

    if (entry == 0) begin : g_bottom
      assign below_taken = 1'b1;
    end else begin : g_upper
      assign below_taken = occupied[entry-1];
    end

    assign write_select[entry] = pop ? (occupied[entry] && above_free) : (!occupied[entry] && below_taken);
  end

  // entries
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (in_valid && write_select[entry]) begin
        entry_last[entry] <= in_last;
        entry_data[entry] <= in_data;
        entry_x[entry] <= in_x;
        entry_y[entry] <= in_y;
        entry_z[entry] <= in_z;
      end else if (pop && entry < QUEUE_DEPTH - 1) begin
        entry_last[entry] <= entry_last[entry+1];
        entry_data[entry] <= entry_data[entry+1];
        entry_x[entry] <= entry_x[entry+1];
        entry_y[entry] <= entry_y[entry+1];
        entry_z[entry] <= entry_z[entry+1];
      end
    end
  end

  // occupancy, filled from entry 0 upwards
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (in_valid && !pop) begin
      occupied <= {occupied[QUEUE_DEPTH-2:0], 1'b1};
    end else if (pop && !in_valid) begin
      occupied <= {1'b0, occupied[QUEUE_DEPTH-1:1]};
    end
  end

  assign out_valid = occupied[0];
  assign out_last = entry_last[0];
  assign out_data = entry_data[0];
  assign out_x = entry_x[0];
  assign out_y = entry_y[0];
  assign out_z = entry_z[0];

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk) rst_n === 1'b0) reset_seen = 1'b1;

  // The broadcast's credits keep a push off a full queue.
  a_push_with_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(in_valid && !pop && occupied[QUEUE_DEPTH-1]));

endmodule
