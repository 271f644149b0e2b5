// Accumulator file: the window's 4W sums in flip-flops with four
// read-modify-write ports. A merge stage first sums the contributions of lanes
// that address one entry into the first of them, so each port then reads,
// adds, saturates and writes a distinct entry in one cycle. A pass-end token
// leaving the file stage raises drain_req and holds everything ahead of the
// file until the drain port has read and cleared every column.
module fp_accumulator_file (
  input  logic                                                        clk,
  input  logic                                                        rst_n,
  input  logic                                                        scan_en,

  // contributions from the lanes
  input  logic [fp_pkg::LANES-1:0]                                    in_valid,
  input  logic [fp_pkg::LANES-1:0][fp_pkg::COLUMN_BITS-1:0]           in_column,
  input  logic [fp_pkg::LANES-1:0][1:0]                               in_row,
  input  logic [fp_pkg::LANES-1:0][fp_pkg::CONTRIBUTION_BITS-1:0]     in_contribution,
  input  logic                                                        in_last,

  // drain port
  input  logic                                                        drain_grant,
  input  logic                                                        drain_ready,
  output logic                                                        drain_req,
  output logic                                                        drain_valid,
  output logic [fp_pkg::COLUMN_BITS-1:0]                              drain_column,
  output logic [fp_pkg::WINDOW_ROWS-1:0][fp_pkg::SUM_BITS-1:0]        drain_data,

  output logic                                                        hold,
  output logic                                                        saturated,
  output logic                                                        busy
);

  import fp_pkg::*;

  localparam int TOTAL_BITS = CONTRIBUTION_BITS + 2;
  localparam logic [COLUMN_BITS-1:0] LAST_COLUMN = COLUMN_BITS'(WINDOW_COLUMNS - 1);

  logic drain_pending;
  logic advance;

  assign hold = drain_pending;
  assign advance = !drain_pending;

  // merge equal addresses
  logic [LANES-1:0]                                   lead;
  logic [LANES-1:0][LANES-1:0][CONTRIBUTION_BITS-1:0] term;
  logic [LANES-1:0][TOTAL_BITS-1:0]                   total;

  // Each lane collects its own contribution and those of later lanes with
  // the same address. A lane whose address an earlier lane holds is no lead.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lead[l] = in_valid[l];
      for (int m = 0; m < LANES; m++) begin
        term[l][m] = '0;
        if (m == l) begin
          term[l][m] = in_contribution[m];
        end else if (in_valid[m] && in_column[m] == in_column[l] && in_row[m] == in_row[l]) begin
          if (m < l) begin
            lead[l] = 1'b0;
          end else begin
            term[l][m] = in_contribution[m];
          end
        end
      end
    end
  end

  // adder tree of the four terms
  for (genvar l = 0; l < LANES; l++) begin : gen_total
    logic [TOTAL_BITS-2:0] low_pair;
    logic [TOTAL_BITS-2:0] high_pair;

    assign low_pair = (TOTAL_BITS - 1)'(term[l][0]) + (TOTAL_BITS - 1)'(term[l][1]);
    assign high_pair = (TOTAL_BITS - 1)'(term[l][2]) + (TOTAL_BITS - 1)'(term[l][3]);
    assign total[l] = TOTAL_BITS'(low_pair) + TOTAL_BITS'(high_pair);
  end

  // merge stage
  logic [LANES-1:0]                  merge_valid;
  logic [LANES-1:0][COLUMN_BITS-1:0] merge_column;
  logic [LANES-1:0][1:0]             merge_row;
  logic [LANES-1:0][TOTAL_BITS-1:0]  merge_total;
  logic                              merge_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
      merge_last <= 1'b0;
    end else if (advance) begin
      merge_valid <= lead;
      merge_last <= in_last;
    end
  end

  // Only a lead lane's address and total load, so the ports' adders see no
  // change in empty cycles.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (advance && lead[l]) begin
        merge_column[l] <= in_column[l];
        merge_row[l] <= in_row[l];
        merge_total[l] <= total[l];
      end
    end
  end

  // file stage ports
  logic [WINDOW_COLUMNS-1:0][WINDOW_ROWS-1:0][SUM_BITS-1:0] sums;
  logic [LANES-1:0][SUM_BITS-1:0]                           port_result;
  logic [LANES-1:0]                                         port_saturated;
  logic [LANES-1:0]                                         port_write;

  assign port_write = advance ? merge_valid : '0;

  fp_accumulator_port u_port_0 (
    .sums         (sums),
    .column       (merge_column[0]),
    .row          (merge_row[0]),
    .contribution (merge_total[0]),
    .result       (port_result[0]),
    .saturated    (port_saturated[0])
  );

  fp_accumulator_port u_port_1 (
    .sums         (sums),
    .column       (merge_column[1]),
    .row          (merge_row[1]),
    .contribution (merge_total[1]),
    .result       (port_result[1]),
    .saturated    (port_saturated[1])
  );

  fp_accumulator_port u_port_2 (
    .sums         (sums),
    .column       (merge_column[2]),
    .row          (merge_row[2]),
    .contribution (merge_total[2]),
    .result       (port_result[2]),
    .saturated    (port_saturated[2])
  );

  fp_accumulator_port u_port_3 (
    .sums         (sums),
    .column       (merge_column[3]),
    .row          (merge_row[3]),
    .contribution (merge_total[3]),
    .result       (port_result[3]),
    .saturated    (port_saturated[3])
  );

  // drain sequencing
  logic                   drain_read;
  logic                   drain_end;
  logic [COLUMN_BITS-1:0] drain_next;

  assign drain_read = drain_pending && drain_grant && drain_ready;
  assign drain_end = drain_read && (drain_next == LAST_COLUMN);

  // The pending flag has two copies, because drain_pending holds several
  // hundred stage registers and the port needs a lightly loaded flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_req <= 1'b0;
      drain_next <= '0;
      drain_valid <= 1'b0;
    end else begin
      if (merge_last && advance) begin
        drain_pending <= 1'b1;
        drain_req <= 1'b1;
      end else if (drain_end) begin
        drain_pending <= 1'b0;
        drain_req <= 1'b0;
      end
      if (drain_end) begin
        drain_next <= '0;
      end else if (drain_read) begin
        drain_next <= drain_next + 1'b1;
      end
      drain_valid <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      drain_column <= drain_next;
      drain_data <= sums[drain_next];
    end
  end

  // entries, one clock gate per column
  for (genvar c = 0; c < WINDOW_COLUMNS; c++) begin : gen_column
    logic                   column_clear;
    logic [WINDOW_ROWS-1:0] entry_write;
    logic                   column_enable;
    logic                   column_clk;

    assign column_clear = drain_read && (drain_next == COLUMN_BITS'(c));

    always_comb begin
      for (int j = 0; j < WINDOW_ROWS; j++) begin
        entry_write[j] = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          if (port_write[l] && merge_column[l] == COLUMN_BITS'(c) && merge_row[l] == 2'(j)) begin
            entry_write[j] = 1'b1;
          end
        end
      end
    end

    assign column_enable = (|entry_write) || column_clear || !rst_n;

    fp_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    for (genvar j = 0; j < WINDOW_ROWS; j++) begin : gen_row
      logic [SUM_BITS-1:0] written;
      logic [SUM_BITS-1:0] sum;

      // Addresses are distinct after the merge, so at most one port hits.
      always_comb begin
        written = '0;
        for (int l = 0; l < LANES; l++) begin
          if (port_write[l] && merge_column[l] == COLUMN_BITS'(c) && merge_row[l] == 2'(j)) begin
            written = written | port_result[l];
          end
        end
      end

      always_ff @(posedge column_clk) begin
        if (!rst_n || column_clear) begin
          sum <= '0;
        end else if (entry_write[j]) begin
          sum <= written;
        end
      end

      assign sums[c][j] = sum;
    end
  end

  // status
  logic dirty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= 1'b0;
    end else if (drain_end) begin
      dirty <= 1'b0;
    end else if (|port_write) begin
      dirty <= 1'b1;
    end
  end

  // A pulse for each cycle with a clamped update, not a sticky flag, so that
  // the top sees every clamp and not only the first of a pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= |(port_write & port_saturated);
    end
  end

  assign busy = (|merge_valid) || merge_last || drain_pending || dirty;

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk) rst_n === 1'b0) reset_seen = 1'b1;

  // Updates are held ahead of the file for the whole drain.
  a_no_update_in_drain : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) drain_req |-> !(|port_write));

  a_pending_copy : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) drain_req == drain_pending);

  // The merge leaves at most one write for each entry.
  for (genvar l = 0; l < LANES; l++) begin : gen_distinct
    for (genvar m = l + 1; m < LANES; m++) begin : gen_pair
      a_distinct : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        !(port_write[l] && port_write[m] && merge_column[l] == merge_column[m] && merge_row[l] == merge_row[m]));
    end
  end

endmodule
