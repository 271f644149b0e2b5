// Fujieda-FP top level, the tiles and datapath on clk_core and configuration on clk_fabric
module fp_top
  import fp_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  // voxel stream, west edge
  input  logic         vox_in_valid,
  input  logic [127:0] vox_in_data,
  output logic         vox_in_ready,

  // sums, east edge
  output logic         sum_out_valid,
  output logic [63:0]  sum_out_data,
  output logic         sum_out_last,
  input  logic         sum_out_ready,

  // AHB-Lite, east edge
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int WORD_BITS = $clog2(SLAB_WORDS) + 1;
  localparam int SLAB_ADDRESS_BITS = $clog2(SLAB_WORDS / 4);
  localparam int RESULT_ADDRESS_BITS = $clog2(PASS_WORDS);

  // core reset
  logic                                        core_reset_n;
  logic [TILES-1:0]                            tile_reset_n;

  // stream into the slab buffers
  logic                                        beat_valid;
  logic [127:0]                                beat_data;
  logic                                        beat_ready;
  logic                                        ingress_busy;
  logic [3:0]                                  slab_write_enable;
  logic                                        slab_write_set;
  logic [SLAB_ADDRESS_BITS-1:0]                slab_write_address;
  logic [3:0][63:0]                            slab_write_data;
  logic                                        slab_read_valid;
  logic                                        slab_read_set;
  logic [1:0]                                  slab_read_buffer;
  logic [SLAB_ADDRESS_BITS-1:0]                slab_read_address;
  logic [63:0]                                 slab_read_data;

  // set states
  logic [1:0]                                  set_in_use;
  logic [1:0]                                  set_full;
  logic [1:0][WORD_BITS-1:0]                   set_words;
  logic [1:0]                                  set_pass_end;
  logic                                        set_claim;
  logic                                        set_claim_index;
  logic                                        set_release;
  logic                                        set_release_index;
  logic                                        slab_close;
  logic                                        slab_close_set;
  logic [WORD_BITS-1:0]                        slab_words;
  logic                                        slab_pass_end;
  logic                                        slab_overrun;
  logic                                        pass_configured;
  logic                                        pass_sent;
  logic                                        broadcast_busy;

  // tiles
  logic [TILES-1:0]                            run_valid;
  logic [TILES-1:0]                            run_last;
  logic [TILES-1:0][4*VOXEL_BITS-1:0]          run_data;
  logic [TILES-1:0][COORD_BITS-1:0]            run_x;
  logic [TILES-1:0][COORD_BITS-1:0]            run_y;
  logic [TILES-1:0][COORD_BITS-1:0]            run_z;
  logic [TILES-1:0]                            run_credit;
  logic [TILES-1:0]                            drain_req;
  logic [TILES-1:0]                            drain_grant;
  logic [TILES-1:0]                            drain_ready;
  logic [TILES-1:0]                            drain_valid;
  logic [TILES-1:0][COLUMN_BITS-1:0]           drain_column;
  logic [TILES-1:0][WINDOW_ROWS*SUM_BITS-1:0]  drain_data;
  logic [4:0]                                  join_valid;
  logic [4:0][$clog2(TILES)-1:0]               join_tile;
  logic [4:0][COLUMN_BITS-1:0]                 join_column;
  logic [4:0][WINDOW_ROWS*SUM_BITS-1:0]        join_data;
  logic [TILES-1:0]                            stat_busy;
  logic [TILES-1:0]                            stat_saturated;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0]                            tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // results
  logic [1:0]                                  result_claimed;
  logic [1:0]                                  result_full;
  logic                                        result_claim;
  logic                                        result_claim_index;
  logic                                        pass_collected;
  logic                                        pass_collected_index;
  logic                                        result_release;
  logic                                        result_release_index;
  logic                                        result_write_valid;
  logic                                        result_write_buffer;
  logic [RESULT_ADDRESS_BITS-1:0]              result_write_address;
  logic [63:0]                                 result_write_data;
  logic                                        result_read_valid;
  logic                                        result_read_buffer;
  logic [RESULT_ADDRESS_BITS-1:0]              result_read_address;
  logic [63:0]                                 result_read_data;
  logic                                        collector_busy;
  logic                                        egress_busy;

  // configuration
  logic                                        request_write;
  logic [9:0]                                  request_address;
  logic                                        request_error;
  logic [31:0]                                 request_read_data;
  logic                                        register_write_valid;
  logic [9:0]                                  register_write_address;
  logic [31:0]                                 register_write_data;
  logic [TILES-1:0][PARAMS-1:0][PARAM_BITS-1:0] view_table;
  logic                                        apply_request;
  logic                                        apply_pending;
  logic                                        core_in_reset;
  logic                                        core_busy;
  logic                                        overrun_seen;
  logic                                        saturated_seen;
  logic                                        apply_start;
  logic                                        apply_done;
  logic                                        core_busy_level;
  logic                                        overrun_level;
  logic                                        saturated_level;
  logic                                        bank_free;
  logic                                        config_bank;
  logic                                        config_written;
  logic [TILES-1:0]                            cfg_valid;
  logic [4:0]                                  cfg_address;
  logic [PARAM_BITS-1:0]                       cfg_data;
  logic [TILES-1:0]                            tile_cfg_valid;
  logic [4:0]                                  tile_cfg_address;
  logic [PARAM_BITS-1:0]                       tile_cfg_data;

  // core reset
  fp_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_reset_n)
  );

  // A tile leaves reset two cycles after the top's own logic, because it
  // registers the reset again at its input.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_reset
    fp_feeder #(
      .WIDTH (1),
      .RESET (1'b0)
    ) u_reset_feeder (
      .clk   (clk_core),
      .rst_n (core_reset_n),
      .d     (core_reset_n),
      .q     (tile_reset_n[tile])
    );
  end

  // stream into the slab buffers
  fp_voxel_ingress u_voxel_ingress (
    .clk          (clk_core),
    .rst_n        (core_reset_n),
    .rst_async_n  (rst_core_n),
    .vox_in_valid (vox_in_valid),
    .vox_in_data  (vox_in_data),
    .vox_in_ready (vox_in_ready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .busy         (ingress_busy)
  );

  fp_slab_writer u_slab_writer (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_ready       (beat_ready),
    .set_in_use       (set_in_use),
    .set_claim        (set_claim),
    .set_claim_index  (set_claim_index),
    .write_enable     (slab_write_enable),
    .write_set        (slab_write_set),
    .write_address    (slab_write_address),
    .write_data       (slab_write_data),
    .slab_close       (slab_close),
    .slab_close_set   (slab_close_set),
    .slab_words       (slab_words),
    .slab_pass_end    (slab_pass_end),
    .slab_overrun     (slab_overrun)
  );

  fp_slab_buffers u_slab_buffers (
    .clk           (clk_core),
    .write_enable  (slab_write_enable),
    .write_set     (slab_write_set),
    .write_address (slab_write_address),
    .write_data    (slab_write_data),
    .read_valid    (slab_read_valid),
    .read_set      (slab_read_set),
    .read_buffer   (slab_read_buffer),
    .read_address  (slab_read_address),
    .read_data     (slab_read_data)
  );

  // broadcast to the tiles
  fp_broadcast u_broadcast (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .set_full          (set_full),
    .set_words         (set_words),
    .set_pass_end      (set_pass_end),
    .set_release       (set_release),
    .set_release_index (set_release_index),
    .read_valid        (slab_read_valid),
    .read_set          (slab_read_set),
    .read_buffer       (slab_read_buffer),
    .read_address      (slab_read_address),
    .read_data         (slab_read_data),
    .pass_configured   (pass_configured),
    .pass_sent         (pass_sent),
    .run_valid         (run_valid),
    .run_last          (run_last),
    .run_data          (run_data),
    .run_x             (run_x),
    .run_y             (run_y),
    .run_z             (run_z),
    .run_credit        (run_credit),
    .busy              (broadcast_busy)
  );

  // tiles
  fp_tile u_tile_0 (
    .clk_core       (clk_core),
    .rst_core_n     (tile_reset_n[0]),
    .run_valid      (run_valid[0]),
    .run_data       (run_data[0]),
    .run_x          (run_x[0]),
    .run_y          (run_y[0]),
    .run_z          (run_z[0]),
    .run_last       (run_last[0]),
    .run_credit     (run_credit[0]),
    .cfg_valid      (tile_cfg_valid[0]),
    .cfg_address    (tile_cfg_address),
    .cfg_data       (tile_cfg_data),
    .drain_req      (drain_req[0]),
    .drain_grant    (drain_grant[0]),
    .drain_ready    (drain_ready[0]),
    .drain_valid    (drain_valid[0]),
    .drain_column   (drain_column[0]),
    .drain_data     (drain_data[0]),
    .stat_busy      (stat_busy[0]),
    .stat_saturated (stat_saturated[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (tile_scan_out[0])
  );

  fp_tile u_tile_1 (
    .clk_core       (clk_core),
    .rst_core_n     (tile_reset_n[1]),
    .run_valid      (run_valid[1]),
    .run_data       (run_data[1]),
    .run_x          (run_x[1]),
    .run_y          (run_y[1]),
    .run_z          (run_z[1]),
    .run_last       (run_last[1]),
    .run_credit     (run_credit[1]),
    .cfg_valid      (tile_cfg_valid[1]),
    .cfg_address    (tile_cfg_address),
    .cfg_data       (tile_cfg_data),
    .drain_req      (drain_req[1]),
    .drain_grant    (drain_grant[1]),
    .drain_ready    (drain_ready[1]),
    .drain_valid    (drain_valid[1]),
    .drain_column   (drain_column[1]),
    .drain_data     (drain_data[1]),
    .stat_busy      (stat_busy[1]),
    .stat_saturated (stat_saturated[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1]),
    .scan_out       (tile_scan_out[1])
  );

  fp_tile u_tile_2 (
    .clk_core       (clk_core),
    .rst_core_n     (tile_reset_n[2]),
    .run_valid      (run_valid[2]),
    .run_data       (run_data[2]),
    .run_x          (run_x[2]),
    .run_y          (run_y[2]),
    .run_z          (run_z[2]),
    .run_last       (run_last[2]),
    .run_credit     (run_credit[2]),
    .cfg_valid      (tile_cfg_valid[2]),
    .cfg_address    (tile_cfg_address),
    .cfg_data       (tile_cfg_data),
    .drain_req      (drain_req[2]),
    .drain_grant    (drain_grant[2]),
    .drain_ready    (drain_ready[2]),
    .drain_valid    (drain_valid[2]),
    .drain_column   (drain_column[2]),
    .drain_data     (drain_data[2]),
    .stat_busy      (stat_busy[2]),
    .stat_saturated (stat_saturated[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2]),
    .scan_out       (tile_scan_out[2])
  );

  fp_tile u_tile_3 (
    .clk_core       (clk_core),
    .rst_core_n     (tile_reset_n[3]),
    .run_valid      (run_valid[3]),
    .run_data       (run_data[3]),
    .run_x          (run_x[3]),
    .run_y          (run_y[3]),
    .run_z          (run_z[3]),
    .run_last       (run_last[3]),
    .run_credit     (run_credit[3]),
    .cfg_valid      (tile_cfg_valid[3]),
    .cfg_address    (tile_cfg_address),
    .cfg_data       (tile_cfg_data),
    .drain_req      (drain_req[3]),
    .drain_grant    (drain_grant[3]),
    .drain_ready    (drain_ready[3]),
    .drain_valid    (drain_valid[3]),
    .drain_column   (drain_column[3]),
    .drain_data     (drain_data[3]),
    .stat_busy      (stat_busy[3]),
    .stat_saturated (stat_saturated[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3]),
    .scan_out       (tile_scan_out[3])
  );

  fp_tile u_tile_4 (
    .clk_core       (clk_core),
    .rst_core_n     (tile_reset_n[4]),
    .run_valid      (run_valid[4]),
    .run_data       (run_data[4]),
    .run_x          (run_x[4]),
    .run_y          (run_y[4]),
    .run_z          (run_z[4]),
    .run_last       (run_last[4]),
    .run_credit     (run_credit[4]),
    .cfg_valid      (tile_cfg_valid[4]),
    .cfg_address    (tile_cfg_address),
    .cfg_data       (tile_cfg_data),
    .drain_req      (drain_req[4]),
    .drain_grant    (drain_grant[4]),
    .drain_ready    (drain_ready[4]),
    .drain_valid    (drain_valid[4]),
    .drain_column   (drain_column[4]),
    .drain_data     (drain_data[4]),
    .stat_busy      (stat_busy[4]),
    .stat_saturated (stat_saturated[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4]),
    .scan_out       (tile_scan_out[4])
  );

  fp_tile u_tile_5 (
    .clk_core       (clk_core),
    .rst_core_n     (tile_reset_n[5]),
    .run_valid      (run_valid[5]),
    .run_data       (run_data[5]),
    .run_x          (run_x[5]),
    .run_y          (run_y[5]),
    .run_z          (run_z[5]),
    .run_last       (run_last[5]),
    .run_credit     (run_credit[5]),
    .cfg_valid      (tile_cfg_valid[5]),
    .cfg_address    (tile_cfg_address),
    .cfg_data       (tile_cfg_data),
    .drain_req      (drain_req[5]),
    .drain_grant    (drain_grant[5]),
    .drain_ready    (drain_ready[5]),
    .drain_valid    (drain_valid[5]),
    .drain_column   (drain_column[5]),
    .drain_data     (drain_data[5]),
    .stat_busy      (stat_busy[5]),
    .stat_saturated (stat_saturated[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5]),
    .scan_out       (tile_scan_out[5])
  );

  fp_tile u_tile_6 (
    .clk_core       (clk_core),
    .rst_core_n     (tile_reset_n[6]),
    .run_valid      (run_valid[6]),
    .run_data       (run_data[6]),
    .run_x          (run_x[6]),
    .run_y          (run_y[6]),
    .run_z          (run_z[6]),
    .run_last       (run_last[6]),
    .run_credit     (run_credit[6]),
    .cfg_valid      (tile_cfg_valid[6]),
    .cfg_address    (tile_cfg_address),
    .cfg_data       (tile_cfg_data),
    .drain_req      (drain_req[6]),
    .drain_grant    (drain_grant[6]),
    .drain_ready    (drain_ready[6]),
    .drain_valid    (drain_valid[6]),
    .drain_column   (drain_column[6]),
    .drain_data     (drain_data[6]),
    .stat_busy      (stat_busy[6]),
    .stat_saturated (stat_saturated[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6]),
    .scan_out       (tile_scan_out[6])
  );

  fp_tile u_tile_7 (
    .clk_core       (clk_core),
    .rst_core_n     (tile_reset_n[7]),
    .run_valid      (run_valid[7]),
    .run_data       (run_data[7]),
    .run_x          (run_x[7]),
    .run_y          (run_y[7]),
    .run_z          (run_z[7]),
    .run_last       (run_last[7]),
    .run_credit     (run_credit[7]),
    .cfg_valid      (tile_cfg_valid[7]),
    .cfg_address    (tile_cfg_address),
    .cfg_data       (tile_cfg_data),
    .drain_req      (drain_req[7]),
    .drain_grant    (drain_grant[7]),
    .drain_ready    (drain_ready[7]),
    .drain_valid    (drain_valid[7]),
    .drain_column   (drain_column[7]),
    .drain_data     (drain_data[7]),
    .stat_busy      (stat_busy[7]),
    .stat_saturated (stat_saturated[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7]),
    .scan_out       (tile_scan_out[7])
  );

  // results
  // drain bus along the spine, joined column by column
  assign join_valid[0] = 1'b0;
  assign join_tile[0] = '0;
  assign join_column[0] = '0;
  assign join_data[0] = '0;

  for (genvar column = 0; column < 4; column++) begin : g_drain_join
    fp_drain_join #(
      .NORTH (column),
      .SOUTH (column + 4),
      .FIRST (column == 0)
    ) u_drain_join (
      .west_valid  (join_valid[column]),
      .west_tile   (join_tile[column]),
      .west_column (join_column[column]),
      .west_data   (join_data[column]),
      .tile_valid  ({drain_valid[column + 4], drain_valid[column]}),
      .tile_column ({drain_column[column + 4], drain_column[column]}),
      .tile_data   ({drain_data[column + 4], drain_data[column]}),
      .east_valid  (join_valid[column + 1]),
      .east_tile   (join_tile[column + 1]),
      .east_column (join_column[column + 1]),
      .east_data   (join_data[column + 1])
    );
  end

  fp_result_collector u_result_collector (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .drain_req            (drain_req),
    .drain_grant          (drain_grant),
    .drain_ready          (drain_ready),
    .drain_valid          (join_valid[4]),
    .drain_tile           (join_tile[4]),
    .drain_column         (join_column[4]),
    .drain_data           (join_data[4]),
    .result_claimed       (result_claimed),
    .result_claim         (result_claim),
    .result_claim_index   (result_claim_index),
    .pass_collected       (pass_collected),
    .pass_collected_index (pass_collected_index),
    .write_valid          (result_write_valid),
    .write_buffer         (result_write_buffer),
    .write_address        (result_write_address),
    .write_data           (result_write_data),
    .busy                 (collector_busy)
  );

  fp_result_buffers u_result_buffers (
    .clk           (clk_core),
    .write_valid   (result_write_valid),
    .write_buffer  (result_write_buffer),
    .write_address (result_write_address),
    .write_data    (result_write_data),
    .read_valid    (result_read_valid),
    .read_buffer   (result_read_buffer),
    .read_address  (result_read_address),
    .read_data     (result_read_data)
  );

  fp_sum_egress u_sum_egress (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .rst_async_n          (rst_core_n),
    .result_full          (result_full),
    .result_release       (result_release),
    .result_release_index (result_release_index),
    .read_valid           (result_read_valid),
    .read_buffer          (result_read_buffer),
    .read_address         (result_read_address),
    .read_data            (result_read_data),
    .sum_out_valid        (sum_out_valid),
    .sum_out_data         (sum_out_data),
    .sum_out_last         (sum_out_last),
    .sum_out_ready        (sum_out_ready),
    .busy                 (egress_busy)
  );

  // set, buffer and pass bookkeeping
  fp_sequencer u_sequencer (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .set_claim            (set_claim),
    .set_claim_index      (set_claim_index),
    .slab_close           (slab_close),
    .slab_close_set       (slab_close_set),
    .slab_words           (slab_words),
    .slab_pass_end        (slab_pass_end),
    .slab_overrun         (slab_overrun),
    .set_release          (set_release),
    .set_release_index    (set_release_index),
    .pass_sent            (pass_sent),
    .set_in_use           (set_in_use),
    .set_full             (set_full),
    .set_words            (set_words),
    .set_pass_end         (set_pass_end),
    .pass_configured      (pass_configured),
    .config_written       (config_written),
    .bank_free            (bank_free),
    .config_bank          (config_bank),
    .result_claim         (result_claim),
    .result_claim_index   (result_claim_index),
    .pass_collected       (pass_collected),
    .pass_collected_index (pass_collected_index),
    .result_release       (result_release),
    .result_release_index (result_release_index),
    .result_claimed       (result_claimed),
    .result_full          (result_full),
    .ingress_busy         (ingress_busy),
    .broadcast_busy       (broadcast_busy),
    .collector_busy       (collector_busy),
    .egress_busy          (egress_busy),
    .stat_busy            (stat_busy),
    .stat_saturated       (stat_saturated),
    .core_busy_level      (core_busy_level),
    .overrun_level        (overrun_level),
    .saturated_level      (saturated_level)
  );

  // configuration, fabric side
  fp_ahb_slave u_ahb_slave (
    .clk_fabric        (clk_fabric),
    .rst_fabric_n      (rst_fabric_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_error     (request_error),
    .request_read_data (request_read_data),
    .write_valid       (register_write_valid),
    .write_address     (register_write_address),
    .write_data        (register_write_data)
  );

  fp_config_registers u_config_registers (
    .clk_fabric        (clk_fabric),
    .rst_fabric_n      (rst_fabric_n),
    .scan_en           (scan_en),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_error     (request_error),
    .request_read_data (request_read_data),
    .write_valid       (register_write_valid),
    .write_address     (register_write_address),
    .write_data        (register_write_data),
    .view_table        (view_table),
    .apply_request     (apply_request),
    .apply_pending     (apply_pending),
    .core_in_reset     (core_in_reset),
    .core_busy         (core_busy),
    .overrun_seen      (overrun_seen),
    .saturated_seen    (saturated_seen)
  );

  fp_config_bridge u_config_bridge (
    .clk_fabric       (clk_fabric),
    .clk_core         (clk_core),
    .rst_fabric_n     (rst_fabric_n),
    .rst_core_n       (core_reset_n),
    .rst_core_async_n (rst_core_n),
    .scan_mode        (scan_mode),
    .apply_request    (apply_request),
    .apply_pending    (apply_pending),
    .core_in_reset    (core_in_reset),
    .core_busy        (core_busy),
    .overrun_seen     (overrun_seen),
    .saturated_seen   (saturated_seen),
    .apply_start      (apply_start),
    .apply_done       (apply_done),
    .core_busy_level  (core_busy_level),
    .overrun_level    (overrun_level),
    .saturated_level  (saturated_level)
  );

  // configuration, core side
  fp_config_distributor u_config_distributor (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .apply_start    (apply_start),
    .apply_done     (apply_done),
    .view_table     (view_table),
    .bank_free      (bank_free),
    .config_bank    (config_bank),
    .config_written (config_written),
    .cfg_valid      (cfg_valid),
    .cfg_address    (cfg_address),
    .cfg_data       (cfg_data)
  );

  fp_feeder #(
    .WIDTH (TILES),
    .RESET (1'b1)
  ) u_cfg_valid_feeder (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (cfg_valid),
    .q     (tile_cfg_valid)
  );

  fp_feeder #(
    .WIDTH (5 + PARAM_BITS),
    .RESET (1'b0)
  ) u_cfg_bus_feeder (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     ({cfg_address, cfg_data}),
    .q     ({tile_cfg_address, tile_cfg_data})
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk_core) core_reset_n === 1'b0) reset_seen = 1'b1;

  // the writer and the broadcast never share a set
  separate_sets: assert property (@(posedge clk_core) disable iff (!core_reset_n || !reset_seen)
    !(slab_read_valid && slab_write_enable != '0 && slab_write_set == slab_read_set));

  // the drain joins rely on one tile answering at a time
  single_answer: assert property (@(posedge clk_core) disable iff (!core_reset_n || !reset_seen)
    $onehot0(drain_valid));

endmodule
