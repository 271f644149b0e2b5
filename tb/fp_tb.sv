// Top-level testbench of fp_top
module fp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW = 6;
  localparam int PASS_WORDS = 16 * WINDOW;
  localparam int BEAT_LIMIT = 65536;
  localparam int WORD_LIMIT = 16384;
  localparam int HOST_LIMIT = 16384;
  localparam int META_SIZE = 14;

  // ahb_protocol's slabs of rows that miss, and the cycles allowed after the
  // broadcast for the tokens, the drains and the first sums word
  localparam int OVERRUN_ROWS = 1022;
  localparam int PASS_TAIL_CYCLES = 300;
  localparam int BUSY_READS = 40;

  // issue_rate's pass: rows that give every tile two transaxial segments of
  // five axial segments each, ten updates a row
  localparam int RATE_ROWS = 800;
  localparam int RATE_UPDATES = 10;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [31:0] APPLY_PENDING = 32'h01;
  localparam logic [31:0] CORE_RESET = 32'h02;
  localparam logic [31:0] CORE_BUSY = 32'h04;
  localparam logic [31:0] OVERRUN = 32'h08;
  localparam logic [31:0] SATURATED = 32'h10;

  // With a two-flop reset synchroniser, the synchronised reset rises after
  // the second rising edge that follows rst_core_n, so the third edge is the
  // first at which the core's flops leave reset and vox_in_ready rises. The
  // first beat is then taken at the fourth edge.
  localparam int FIRST_BEAT_EDGE = 4;

  // With scan_mode high the synchroniser is bypassed, so the flops leave
  // reset at the first rising edge after the release and the first beat is
  // taken at the second. In the fabric domain the bypass makes
  // STATUS.CORE_RESET rise two fabric cycles earlier than the two flops do.
  localparam int SCAN_FIRST_BEAT_EDGE = 2;
  localparam int SCAN_STATUS_LEAD = 2;
  localparam int RESET_READS = 12;

  // clocks and resets
  real core_period_ns = 0.888;
  real fabric_period_ns = 2.0;
  real fabric_phase_ns = 0.37;
  real setup_ns = 0.02;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n;
  longint core_cycle = 0;

  // ports
  logic         vox_in_valid;
  logic [127:0] vox_in_data;
  logic         vox_in_ready;
  logic         sum_out_valid;
  logic [63:0]  sum_out_data;
  logic         sum_out_last;
  logic         sum_out_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [8:0]   scan_out;
  logic         scan_mode = 1'b0;

  fp_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .vox_in_valid  (vox_in_valid),
    .vox_in_data   (vox_in_data),
    .vox_in_ready  (vox_in_ready),
    .sum_out_valid (sum_out_valid),
    .sum_out_data  (sum_out_data),
    .sum_out_last  (sum_out_last),
    .sum_out_ready (sum_out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  fp_stream_sender #(
    .BEAT_LIMIT (BEAT_LIMIT)
  ) sender (
    .clk   (clk_core),
    .cycle (core_cycle),
    .valid (vox_in_valid),
    .data  (vox_in_data),
    .ready (vox_in_ready)
  );

  fp_sums_checker #(
    .WORD_LIMIT (WORD_LIMIT),
    .WINDOW     (WINDOW)
  ) sums (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .cycle (core_cycle),
    .valid (sum_out_valid),
    .data  (sum_out_data),
    .last  (sum_out_last),
    .ready (sum_out_ready)
  );

  fp_ahb_master master (
    .clk       (clk_fabric),
    .rst_n     (rst_fabric_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  string case_root = "tests/cases";
  int seed = 1;

  // case files
  logic [63:0] host_program [HOST_LIMIT];
  logic [31:0] meta [META_SIZE];
  int host_count = 0;
  bit host_clears_sticky = 0;

  // host state
  logic [23:0] view_shadow [8][9];
  bit host_running = 0;
  bit host_abort = 0;
  int host_pc = 0;
  int host_applies = 0;
  int host_wait_polls = 0;

  // results
  int errors = 0;
  bit judge_reset = 0;
  int fabric_resets = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  function automatic logic [11:0] view_address(input int tile, input int parameter_index);
    return 12'h100 + 12'(tile * 'h40) + 12'(parameter_index * 4);
  endfunction

  task automatic report(input string message);
    errors++;
    $display("ERROR %t: %s", $realtime, message);
  endtask

  function automatic int total_errors();
    return errors + master.errors + sums.errors;
  endfunction

  task automatic finish_run(input string reason = "");
    int total;
    total = total_errors();
    if (reason != "") begin
      $display("BENCH FAIL %s (%0d errors before it)", reason, total);
    end
    else if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors in %s, see the ERROR lines", total, test_name);
    end
    $finish;

    // Some simulators run the caller on to its next wait after $finish.
    // The wait keeps the verdict on the last line.
    #1;
  endtask

  // reset windows
  always @(posedge vox_in_ready or posedge sum_out_valid) begin
    if (judge_reset && rst_core_n !== 1'b1) begin
      report($sformatf("vox_in_ready %b, sum_out_valid %b while rst_core_n is low",
                       vox_in_ready, sum_out_valid));
    end
  end

  always @(negedge rst_core_n) begin
    #0.001;
    if (judge_reset && (vox_in_ready !== 1'b0 || sum_out_valid !== 1'b0)) begin
      report($sformatf("vox_in_ready %b, sum_out_valid %b just after rst_core_n fell",
                       vox_in_ready, sum_out_valid));
    end
  end

  initial begin
    forever begin
      @(posedge clk_core);
      #(core_period_ns - setup_ns);
      if (judge_reset && rst_core_n !== 1'b1 && (vox_in_ready !== 1'b0 || sum_out_valid !== 1'b0)) begin
        report($sformatf("vox_in_ready %b, sum_out_valid %b in core reset", vox_in_ready, sum_out_valid));
      end
      if (judge_reset && rst_core_n === 1'b1 && vox_in_ready !== 1'b0 && vox_in_ready !== 1'b1) begin
        report("vox_in_ready is unknown");
      end
    end
  end

  always @(negedge ahb_hreadyout) begin
    if (judge_reset && rst_fabric_n !== 1'b1) begin
      report("ahb_hreadyout low while rst_fabric_n is low");
    end
  end

  always @(negedge rst_fabric_n) begin
    #0.001;
    if (judge_reset && ahb_hreadyout !== 1'b1) begin
      report($sformatf("ahb_hreadyout %b just after rst_fabric_n fell", ahb_hreadyout));
    end
  end

  initial begin
    forever begin
      @(posedge clk_fabric);
      #(fabric_period_ns - setup_ns);
      if (judge_reset && rst_fabric_n !== 1'b1 && ahb_hreadyout !== 1'b1) begin
        report($sformatf("ahb_hreadyout %b in fabric reset", ahb_hreadyout));
      end
    end
  end

  // Watchdog. The run fails on its time limit, and when no beat, sums
  // word, host entry or AHB transfer other than a STATUS poll has moved
  // for 20 us.
  real time_limit_ns = 400000.0;
  longint progress_mark = 0;
  int still_checks = 0;
  int poll_reads = 0;

  function automatic longint progress();
    return longint'(sender.accepted) + longint'(sums.received) + longint'(host_pc) +
           longint'(master.transfers) - longint'(poll_reads);
  endfunction

  initial begin
    forever begin
      #1000;
      if ($realtime > time_limit_ns) begin
        finish_run($sformatf("watchdog: time limit of %0.0f ns reached", time_limit_ns));
      end
      if (progress() == progress_mark) begin
        still_checks++;
        if (still_checks >= 20) begin
          finish_run($sformatf("watchdog: no progress for 20 us (beats %0d of %0d, words %0d of %0d, host entry %0d)",
                               sender.accepted, sender.beat_count, sums.received,
                               sums.expected_count, host_pc));
        end
      end
      else begin
        still_checks = 0;
        progress_mark = progress();
      end
    end
  end

  // case loading
  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    case_name = name;
    for (int i = 0; i < META_SIZE; i++) begin
      meta[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < HOST_LIMIT; i++) begin
      host_program[i] = '0;
    end
    $readmemh({folder, "/meta.hex"}, meta);
    if (meta[0] == 32'hFFFF_FFFF || meta[13] == 32'hFFFF_FFFF) begin
      finish_run($sformatf("case %s: %s/meta.hex is missing or short", name, folder));
    end
    if (meta[0] > BEAT_LIMIT || meta[1] > HOST_LIMIT || meta[2] > WORD_LIMIT) begin
      finish_run($sformatf("case %s is larger than the bench holds", name));
    end
    $readmemh({folder, "/host.hex"}, host_program);
    host_count = int'(meta[1]);
    sender.load({folder, "/stream.hex"}, int'(meta[0]));
    sums.load({folder, "/expect.hex"}, int'(meta[2]));

    // consistency of the files
    sender.parse();
    if (sender.parse_errors != 0) begin
      report($sformatf("case %s: stream.hex does not parse into whole slabs", name));
    end
    if (sender.passes != int'(meta[4]) || int'(meta[2]) != PASS_WORDS * int'(meta[4])) begin
      report($sformatf("case %s: %0d passes in the stream, %0d in meta.hex, %0d expected words",
                       name, sender.passes, meta[4], meta[2]));
    end
    host_clears_sticky = 0;
    for (int i = 0; i < host_count; i++) begin
      if (host_program[i][63:56] == 8'h01 && host_program[i][43:32] == STATUS) begin
        host_clears_sticky = 1;
      end
    end
    if (host_count == 0 || host_program[host_count - 1][63:56] != 8'h00) begin
      report($sformatf("case %s: host.hex does not end with its end entry", name));
    end
    $display("case %s: %0d beats, %0d slabs, %0d passes, %0d host entries, %0d words, %0d updates",
             name, meta[0], sender.slabs, meta[4], meta[1], meta[2], meta[3]);

    // time limit from the model's estimate, with room for slow passes
    time_limit_ns = $realtime + 200000.0 + 6.0 * real'(meta[5]) * core_period_ns;
  endtask

  // start of every run
  task automatic startup();
    bit error;
    logic [31:0] status;
    int polls;

    fork
      begin
        master.wait_cycles(6);
        master.reset_release();
      end
      begin
        #13.7;
        rst_core_n = 1'b1;
      end
    join

    polls = 0;
    do begin
      master.read(STATUS, status, error);
      polls++;
    end while ((error || (status & CORE_RESET) != 0) && polls < 40);
    if (error || status !== 32'h0) begin
      report($sformatf("STATUS after reset reads 0x%08h (%s), expected 0", status, error ? "ERROR" : "OKAY"));
    end
    sums.judge = 1;
  endtask

  // host program
  task automatic note_view_write(input logic [11:0] address, input logic [31:0] value);
    int tile;
    int parameter_index;
    if (address >= 12'h100 && address < 12'h300 && address[1:0] == 2'b00) begin
      tile = int'(address - 12'h100) / 'h40;
      parameter_index = (int'(address - 12'h100) % 'h40) / 4;
      if (parameter_index < 9) begin
        view_shadow[tile][parameter_index] = value[23:0];
      end
    end
  endtask

  task automatic wait_core_cycles(input int cycles);
    for (int i = 0; i < cycles && !host_abort; i++) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_apply_done();
    logic [31:0] status;
    bit error;
    host_wait_polls = 0;
    do begin
      master.read(STATUS, status, error);
      poll_reads++;
      host_wait_polls++;
      if (error) begin
        report("STATUS read got ERROR");
      end
    end while ((status & APPLY_PENDING) != 0 && !host_abort && host_wait_polls < 100000);
    if ((status & APPLY_PENDING) != 0 && !host_abort) begin
      report("APPLY_PENDING still 1 after 100000 STATUS reads");
    end
  endtask

  task automatic run_host();
    logic [63:0] entry;
    logic [7:0] op;
    logic [23:0] argument;
    logic [31:0] value;
    logic [31:0] data;
    bit error;

    host_running = 1;
    host_pc = 0;
    host_applies = 0;
    while (!host_abort) begin
      if (host_pc >= host_count) begin
        report("host program runs past its last entry");
        break;
      end
      entry = host_program[host_pc];
      op = entry[63:56];
      argument = entry[55:32];
      value = entry[31:0];
      if (op == 8'h00) begin
        break;
      end
      case (op)
        8'h01: begin
          master.write(argument[11:0], value, error);
          if (error) begin
            report($sformatf("host entry %0d: write of 0x%08h to 0x%03h got ERROR", host_pc, value, argument[11:0]));
          end
          else begin
            note_view_write(argument[11:0], value);
          end
          if (argument[11:0] == CTRL && value[0]) begin
            host_applies++;
            after_apply(host_applies);
          end
        end
        8'h02: begin
          master.read(argument[11:0], data, error);
          if (error || data !== value) begin
            report($sformatf("host entry %0d: read of 0x%03h gave 0x%08h (%s), expected 0x%08h",
                             host_pc, argument[11:0], data, error ? "ERROR" : "OKAY", value));
          end
        end
        8'h03: begin
          while (sender.accepted < int'(argument) && !host_abort) begin
            @(posedge clk_core);
          end
        end
        8'h04: begin
          wait_apply_done();
        end
        8'h05: begin
          wait_core_cycles(int'(argument));
        end
        default: begin
          report($sformatf("host entry %0d: unknown operation 0x%02h", host_pc, op));
          break;
        end
      endcase
      host_pc++;
    end
    host_running = 0;
  endtask

  // fabric reset test hooks
  task automatic after_apply(input int apply_index);
    int tile;

    if (test_name != "fabric_reset" || apply_index > 3) begin
      return;
    end

    // Reset 0, 2 and 4 ns after the edge that takes the APPLY write, for 1
    // to 3 cycles. The apply must survive it, so STATUS still shows it
    // pending and a VIEW write is still refused.
    tile = apply_index;
    master.reset_assert(apply_index);
    $display("fabric reset %t, %0d ns after APPLY %0d", $realtime, 2 * (apply_index - 1), apply_index);
    master.wait_cycles(apply_index - 1);
    master.plan_clear();
    master.plan_read(STATUS, APPLY_PENDING, APPLY_PENDING | OVERRUN | SATURATED | CORE_RESET);
    master.plan_write(view_address(tile, 4), {8'h00, view_shadow[tile][4] ^ 24'h00A5A5}, 1'b1);
    master.plan_read(view_address(tile, 4), {8'h00, view_shadow[tile][4]});
    master.run_plan(1'b1);
    fabric_resets++;

    if (apply_index != 3) begin
      return;
    end

    // A reset with no apply outstanding, and a VIEW write in the first
    // cycle after it, which must take effect. The old value goes back.
    wait_apply_done();
    master.reset_assert(1);
    $display("fabric reset %t, no apply outstanding", $realtime);
    master.wait_cycles(2);
    master.plan_clear();
    master.plan_write(view_address(7, 8), {8'h00, view_shadow[7][8] ^ 24'h5A5A5A});
    master.plan_read(view_address(7, 8), {8'h00, view_shadow[7][8] ^ 24'h5A5A5A});
    master.plan_write(view_address(7, 8), {8'h00, view_shadow[7][8]});
    master.plan_read(view_address(7, 8), {8'h00, view_shadow[7][8]});
    master.run_plan(1'b1);
    fabric_resets++;
  endtask

  // case runs
  task automatic wait_case_done();
    while (sums.received < sums.expected_count || host_running) begin
      @(posedge clk_core);
    end
    repeat (300) @(posedge clk_core);
  endtask

  task automatic check_end_state();
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] mask;
    bit error;

    if (sender.accepted != sender.beat_count) begin
      report($sformatf("%0d of %0d beats accepted", sender.accepted, sender.beat_count));
    end
    if (sums.received != sums.expected_count) begin
      report($sformatf("%0d of %0d sums words received", sums.received, sums.expected_count));
    end

    master.read(STATUS, status, error);
    mask = APPLY_PENDING | CORE_RESET | CORE_BUSY;
    expected = 32'h0;
    if (!host_clears_sticky && fabric_resets == 0) begin
      mask = mask | OVERRUN | SATURATED;
      expected = (sender.overrun_slabs > 0 ? OVERRUN : 32'h0) |
                 (sums.saturation_expected() ? SATURATED : 32'h0);
    end
    if (error || (status & mask) !== expected) begin
      report($sformatf("STATUS at the end reads 0x%08h, expected 0x%08h under mask 0x%08h", status, expected, mask));
    end

    // sticky bits clear on a write of 1
    if (expected != 0) begin
      master.plan_clear();
      master.plan_write(STATUS, expected);
      master.plan_read(STATUS, 32'h0, mask);
      master.run_plan();
    end
  endtask

  task automatic print_figures(input string figure);
    longint cycles;
    real rate;
    cycles = sums.last_word_cycle - sender.first_accept_cycle + 1;
    if (sender.first_accept_cycle < 0 || sums.last_word_cycle < 0 || cycles <= 0) begin
      report("no cycle count: no beat accepted or no sums word received");
      return;
    end
    rate = real'(meta[3]) / real'(cycles);
    if (figure != "") begin
      $display("FIGURE %s %0.2f", figure, rate);
    end
    else begin
      $display("updates per cycle %0.2f", rate);
    end
    $display("FIGURE cycles %0d", cycles);
    $display("model estimate: %0d cycles, %0.2f updates per cycle", meta[5],
             meta[5] == 0 ? 0.0 : real'(meta[3]) / real'(meta[5]));
    for (int tile = 0; tile < 8; tile++) begin
      $display("model hit fraction, tile %0d: %0.3f", tile, real'(meta[6 + tile]) / 1000.0);
    end
    $display("vox_in stall cycles %0d", sender.stall_cycles);
  endtask

  task automatic run_case(input string name, input string figure);
    load_case(name);
    startup();
    sender.enable = 1;
    fork
      run_host();
    join_none
    wait_case_done();
    check_end_state();
    print_figures(figure);
  endtask

  // core reset test
  task automatic core_reset_test();
    real phases [5];
    real reset_start;
    longint release_cycle;
    longint first_edge;
    logic [31:0] status;
    bit error;
    int polls;
    int beats;
    logic ready_before;
    logic valid_before;
    int functional_first;
    int scan_first;

    phases[0] = 0.01;
    phases[1] = 0.2;
    phases[2] = 0.444;
    phases[3] = 0.7;
    phases[4] = 0.86;

    load_case("small");
    startup();
    sender.enable = 1;
    beats = sender.beat_count;

    for (int attempt = 0; attempt < 5; attempt++) begin
      // Cuts in the stream follow the previous release at once, because
      // the small case's beats all go in within a few cycles. The others
      // wait for the fabric to see the core out of reset and run the host.
      if (attempt != 1 && attempt != 3) begin
        wait_core_reset_low();
        fork
          run_host();
        join_none
      end

      case (attempt)
        0: begin
          while (host_applies < 1) @(posedge clk_core);
          repeat (12) @(posedge clk_core);
        end
        1: while (sender.accepted < beats / 3) @(posedge clk_core);
        2: while (sums.received < 2) @(posedge clk_core);
        3: while (sender.accepted < 2 * beats / 3) @(posedge clk_core);
        default: while (sums.received < sums.expected_count / 2) @(posedge clk_core);
      endcase

      // beat 0 again when the stream has ended, so valid is high
      @(posedge clk_core);
      if (sender.next_beat >= beats) begin
        sender.restart();
      end
      #(phases[attempt]);
      ready_before = vox_in_ready;
      valid_before = sum_out_valid;
      rst_core_n = 1'b0;
      reset_start = $realtime;
      $display("core reset %t, %0.3f ns after a rising edge: beats %0d of %0d, words %0d, vox_in_ready %b and sum_out_valid %b before it",
               $realtime, phases[attempt], sender.accepted, beats, sums.received, ready_before, valid_before);
      if (vox_in_valid !== 1'b1 || sum_out_ready !== 1'b1) begin
        report("vox_in_valid or sum_out_ready not high when the core reset fell");
      end

      host_abort = 1;
      while (host_running) @(posedge clk_fabric);
      host_abort = 0;

      // status and APPLY during the reset
      polls = 0;
      do begin
        master.read(STATUS, status, error);
        polls++;
      end while ((status & CORE_RESET) == 0 && polls < 16);
      if (error || (status & CORE_RESET) == 0) begin
        report($sformatf("STATUS.CORE_RESET not 1 during the core reset (0x%08h)", status));
      end
      master.write(CTRL, 32'h1, error, 1'b1);
      master.read(STATUS, status, error);
      if ((status & (APPLY_PENDING | CORE_RESET)) !== CORE_RESET) begin
        report($sformatf("STATUS reads 0x%08h after an APPLY in core reset", status));
      end

      // beat 0 of the next start waits with valid high
      sender.restart();
      sums.restart();
      while ($realtime < reset_start + 60.0) @(posedge clk_core);
      #0.3;
      rst_core_n = 1'b1;
      release_cycle = core_cycle;

      while (sender.accepted == 0 && core_cycle < release_cycle + 40) @(posedge clk_core);
      first_edge = sender.first_accept_cycle + 1 - release_cycle;
      if (sender.first_accept_cycle < 0) begin
        report("no beat accepted within 40 cycles of the core reset release");
      end
      else begin
        $display("first beat after the core reset taken at rising edge %0d after release (expected %0d)",
                 first_edge, FIRST_BEAT_EDGE);
        if (first_edge != FIRST_BEAT_EDGE) begin
          report($sformatf("first beat taken at edge %0d after the core reset release, expected %0d",
                           first_edge, FIRST_BEAT_EDGE));
        end
      end
    end

    // the sixth start runs to the end
    wait_core_reset_low();
    fork
      run_host();
    join_none
    wait_case_done();
    check_end_state();

    // The same reset with scan_mode low and then high: the bypass must show
    // in STATUS two fabric cycles earlier, and the first beat after the
    // release must be taken at the second edge. The seventh start then runs
    // the case to the end with scan_mode still high.
    reset_status_lag(functional_first);
    while ($realtime < reset_hold_end()) @(posedge clk_core);
    release_core_reset();
    wait_core_reset_low();
    scan_mode = 1'b1;
    reset_status_lag(scan_first);
    $display("scan_mode 0: CORE_RESET first seen by STATUS read %0d; scan_mode 1: read %0d",
             functional_first, scan_first);
    if (functional_first < 0 || scan_first < 0) begin
      report("STATUS.CORE_RESET never 1 in the reads after rst_core_n fell");
    end
    else if (scan_first != functional_first - SCAN_STATUS_LEAD) begin
      report($sformatf("with scan_mode high CORE_RESET first read 1 at read %0d, expected %0d (read %0d with scan_mode low)",
                       scan_first, functional_first - SCAN_STATUS_LEAD, functional_first));
    end
    sender.restart();
    sums.restart();
    while ($realtime < reset_hold_end()) @(posedge clk_core);
    release_core_reset();
    release_cycle = core_cycle;
    while (sender.accepted == 0 && core_cycle < release_cycle + 40) @(posedge clk_core);
    first_edge = sender.first_accept_cycle + 1 - release_cycle;
    if (sender.first_accept_cycle < 0) begin
      report("no beat accepted within 40 cycles of the core reset release in scan mode");
    end
    else begin
      $display("first beat after the core reset in scan mode taken at rising edge %0d after release (expected %0d)",
               first_edge, SCAN_FIRST_BEAT_EDGE);
      if (first_edge != SCAN_FIRST_BEAT_EDGE) begin
        report($sformatf("first beat taken at edge %0d after the core reset release in scan mode, expected %0d",
                         first_edge, SCAN_FIRST_BEAT_EDGE));
      end
    end
    wait_core_reset_low();
    fork
      run_host();
    join_none
    wait_case_done();
    check_end_state();
    scan_mode = 1'b0;
  endtask

  // Back-to-back STATUS reads, with rst_core_n falling 0.5 ns after the
  // third fabric edge of the plan. Gives the index of the first read that
  // shows CORE_RESET, or -1.
  real reset_fell_ns = 0.0;

  function automatic real reset_hold_end();
    return reset_fell_ns + 60.0;
  endfunction

  task automatic reset_status_lag(output int first);
    fork
      begin
        master.plan_clear();
        for (int i = 0; i < RESET_READS; i++) begin
          master.plan_read(STATUS, 32'h0, 32'h0);
        end
        master.run_plan();
      end
      begin
        repeat (3) @(posedge clk_fabric);
        #0.5;
        rst_core_n = 1'b0;
        reset_fell_ns = $realtime;
      end
    join
    first = -1;
    for (int i = 0; i < RESET_READS; i++) begin
      if (first < 0 && (master.plan[i].rdata & CORE_RESET) != 0) begin
        first = i;
      end
    end
  endtask

  // released 0.3 ns after a rising edge of clk_core
  task automatic release_core_reset();
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
  endtask

  // After a core reset the fabric must see it end, with the apply dropped.
  task automatic wait_core_reset_low();
    logic [31:0] status;
    bit error;
    int polls;
    polls = 0;
    do begin
      master.read(STATUS, status, error);
      polls++;
    end while ((status & CORE_RESET) != 0 && polls < 40);
    if (error || (status & (APPLY_PENDING | CORE_RESET)) != 0) begin
      report($sformatf("STATUS reads 0x%08h after the core reset release, expected APPLY_PENDING and CORE_RESET 0", status));
    end
  endtask

  // fabric reset test
  task automatic fabric_reset_test();
    int applies;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "view_change";
    end
    load_case(case_name);
    applies = 0;
    for (int i = 0; i < host_count; i++) begin
      if (host_program[i][63:56] == 8'h01 && host_program[i][43:32] == CTRL && host_program[i][0]) begin
        applies++;
      end
    end
    if (applies < 3) begin
      finish_run($sformatf("case %s has %0d applies, the fabric reset test needs 3", case_name, applies));
    end
    startup();
    sender.enable = 1;
    fork
      run_host();
    join_none
    wait_case_done();
    if (fabric_resets != 4) begin
      report($sformatf("%0d of 4 fabric resets made", fabric_resets));
    end
    check_end_state();
  endtask

  // backpressure test
  task automatic backpressure_test();
    longint start;
    logic [31:0] random_state;
    int stretch;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "view_change";
    end
    load_case(case_name);
    time_limit_ns = time_limit_ns * 2.0;
    startup();
    sender.seed(seed);
    sums.seed(seed);
    sender.gap_percent = 10;
    sums.ready_mode = 1;
    sums.ready_percent = 50;
    random_state = 32'h2545_F491 ^ seed;

    // Ready held low from the start until the input stalls, so the whole
    // chain of buffers fills, then random stretches.
    sums.hold_low = 1;
    sender.enable = 1;
    fork
      run_host();
    join_none
    start = core_cycle;
    while (sender.stall_cycles < 200 && core_cycle < start + 30000 && sender.next_beat < sender.beat_count) begin
      @(posedge clk_core);
    end
    sums.hold_low = 0;
    $display("sum_out_ready held low for %0d cycles, vox_in stalled %0d of them",
             core_cycle - start, sender.stall_cycles);

    while (sums.received < sums.expected_count || host_running) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      stretch = 100 + int'(random_state % 1500);
      sums.hold_low = random_state[31];
      start = core_cycle;
      while (core_cycle < start + stretch && (sums.received < sums.expected_count || host_running)) begin
        @(posedge clk_core);
      end
    end
    sums.hold_low = 0;
    repeat (300) @(posedge clk_core);
    check_end_state();
    $display("vox_in stall cycles %0d, sum_out_ready low cycles %0d", sender.stall_cycles, sums.ready_low_cycles);
    if (sender.stall_cycles == 0) begin
      report("no vox_in stall seen: the back-pressure never reached the input");
    end
  endtask

  // Rows that miss every tile are held only by the credit loop, four rows
  // every six cycles. A slower broadcast shows as a late first sums word.
  task automatic time_missing_rows(input int last_beat, input int words_before);
    longint start;
    longint cycles;
    int limit;
    while (sender.accepted < last_beat) @(posedge clk_core);
    start = core_cycle;
    while (sums.received <= words_before) @(posedge clk_core);
    cycles = core_cycle - start;
    limit = 3 * OVERRUN_ROWS / 2 + PASS_TAIL_CYCLES;
    $display("%0d rows that miss: first sums word %0d cycles after the last beat (limit %0d)",
             OVERRUN_ROWS, cycles, limit);
    if (cycles > longint'(limit)) begin
      report($sformatf("first sums word %0d cycles after the last beat of %0d missing rows, limit %0d",
                       cycles, OVERRUN_ROWS, limit));
    end
  endtask

  // A pass whose rows give every tile two transaxial segments of five axial
  // segments each, all of zero voxels, so every sum is 0. The issue stage
  // fills four lanes a cycle and packs across segments and rows, so ten
  // updates take 2.5 cycles a row, slower than the merge's two segments and
  // the credits' 1.5 cycles; a segment issued on its own would take two
  // cycles, or four a row. The first sums word must come within 2.5 cycles a
  // row plus the tail after the pass's last beat. Each tile has the five
  // segments from another stack: rising and falling, one to two rows a
  // voxel, with voxel 1 or 2 across the window's lower or upper edge.
  task automatic issue_rate_pass(inout int beat);
    logic [23:0] rate_m0 [8];
    logic [23:0] rate_mz [8];
    longint start;
    longint cycles;
    int first_word;
    int words;
    int limit;
    bit error;

    rate_m0 = '{24'(2048), 24'(6144), 24'(-6144), 24'(10240), 24'(22528), 24'(14336), 24'(-10240), 24'(-9216)};
    rate_mz = '{24'(8192), 24'(4096), 24'(4096), 24'(-4096), 24'(-4096), 24'(-8192), 24'(6144), 24'(7168)};
    master.plan_clear();
    for (int tile = 0; tile < 8; tile++) begin
      master.plan_write(view_address(tile, 0), 32'h0000_1000);
      master.plan_write(view_address(tile, 1), 32'h0);
      master.plan_write(view_address(tile, 2), 32'h0);
      master.plan_write(view_address(tile, 3), 32'(5096 + 1700 * tile));
      master.plan_write(view_address(tile, 4), 32'h0);
      master.plan_write(view_address(tile, 5), 32'h0);
      master.plan_write(view_address(tile, 6), 32'h0000_1000);
      master.plan_write(view_address(tile, 7), {8'h00, rate_m0[tile]});
      master.plan_write(view_address(tile, 8), {8'h00, rate_mz[tile]});
    end
    master.run_plan();
    master.write(CTRL, 32'h1, error);
    if (error) begin
      report("APPLY of the issue rate pass got ERROR");
    end
    wait_apply_done();

    first_word = sums.expected_count;
    for (int w = 0; w < PASS_WORDS; w++) begin
      sums.expected[first_word + w] = 64'h0;
    end
    sums.expected_count = first_word + PASS_WORDS;
    words = 1 + RATE_ROWS;
    for (int b = 0; b < (words + 1) / 2; b++) begin
      sender.beats[beat + b] = '0;
    end
    sender.beats[beat][63:0] = {2'b11, 21'h0, 11'(RATE_ROWS), 10'd0, 10'd0, 10'd0};
    beat += (words + 1) / 2;
    sender.beat_count = beat;

    while (sender.accepted < beat) @(posedge clk_core);
    start = core_cycle;
    while (sums.received <= first_word) @(posedge clk_core);
    cycles = core_cycle - start;
    limit = RATE_ROWS * RATE_UPDATES / 4 + PASS_TAIL_CYCLES;
    $display("%0d rows of %0d updates a tile: first sums word %0d cycles after the last beat (limit %0d)",
             RATE_ROWS, RATE_UPDATES, cycles, limit);
    if (cycles > longint'(limit)) begin
      report($sformatf("first sums word %0d cycles after the last beat of %0d rows of %0d updates, limit %0d",
                       cycles, RATE_ROWS, RATE_UPDATES, limit));
    end
    while (sums.received < sums.expected_count) @(posedge clk_core);
  endtask

  task automatic issue_rate_test();
    int beat;
    sender.clear();
    sums.clear();
    startup();
    time_limit_ns = 100000.0;
    sender.enable = 1;
    beat = 0;
    issue_rate_pass(beat);
    repeat (300) @(posedge clk_core);
    check_end_state();
  endtask

  // A pass held between its slabs is still in flight, so CORE_BUSY must
  // not drop once it has risen. The row hits one tile with one update, and
  // every other tile misses it, so that tile alone holds the level up while
  // the row goes down its pipeline. The beat is released some core cycles
  // after a fabric edge, and five such phases put a fabric edge into any
  // gap of one core cycle.
  task automatic busy_pause_pass(input int tile, input int phase, inout int beat);
    logic [15:0] voxel;
    logic [31:0] status;
    bit seen;
    bit error;
    int first_word;

    master.write(CTRL, 32'h1, error);
    if (error) begin
      report("APPLY of a held pass got ERROR");
    end
    wait_apply_done();
    voxel = 16'(64 * (8 * phase + tile + 1));
    first_word = sums.expected_count;
    for (int w = 0; w < PASS_WORDS; w++) begin
      sums.expected[first_word + w] = 64'h0;
    end
    sums.expected[first_word + 2 * WINDOW * tile] = 64'((int'(voxel) * 1022 + 32) >> 6);
    sums.expected_count = first_word + PASS_WORDS;
    sender.beats[beat] = {{4{voxel}}, 2'b01, 21'h0, 11'd1, 10'd0, 10'(tile), 10'd0};
    sender.beats[beat + 1] = {64'h0, 2'b11, 21'h0, 11'd0, 10'd0, 10'd0, 10'd0};

    master.plan_clear();
    for (int i = 0; i < BUSY_READS; i++) begin
      master.plan_read(STATUS, 32'h0, 32'h0);
    end
    fork
      begin
        @(posedge clk_fabric);
        repeat (phase) @(posedge clk_core);
        sender.beat_count = beat + 1;
      end
      master.run_plan();
    join

    seen = 0;
    for (int i = 0; i < BUSY_READS; i++) begin
      status = master.plan[i].rdata;
      if ((status & CORE_BUSY) != 0) begin
        seen = 1;
      end
      else if (seen) begin
        report($sformatf("CORE_BUSY dropped at read %0d of %0d while a row of tile %0d was in flight (phase %0d)",
                         i, BUSY_READS, tile, phase));
        break;
      end
    end
    if (!seen) begin
      report($sformatf("CORE_BUSY never 1 while a row of tile %0d was in flight", tile));
    end

    sender.beat_count = beat + 2;
    beat += 2;
    while (sums.received < sums.expected_count) @(posedge clk_core);
  endtask

  // AHB-Lite test
  function automatic logic [23:0] pattern(input int tile, input int parameter_index);
    logic [31:0] mix;
    mix = (tile * 9 + parameter_index + 1) * 32'h9E37_79B1;
    return mix[31:8] ^ {tile[0], 23'h0};
  endfunction

  task automatic ahb_error_then(input logic [2:0] size, input logic [11:0] address, input logic write,
                                input int tile, input int parameter_index);
    logic [23:0] value;
    logic [23:0] cancelled_value;
    value = view_shadow[tile][parameter_index] ^ 24'h0F0F0F;
    cancelled_value = value ^ 24'h333333;

    // the next transfer stays on the bus through the ERROR and is taken
    master.plan_clear();
    master.plan_add(1'b1, 2'd2, write, size, address, 32'hFFFF_FFFF, 1'b1);
    master.plan_write(view_address(tile, parameter_index), {8'h00, value});
    master.plan_read(view_address(tile, parameter_index), {8'h00, value});
    master.run_plan();
    view_shadow[tile][parameter_index] = value;

    // the next transfer is cancelled in the ERROR's second cycle and must
    // not be taken, though it was on the bus while HREADY was low
    master.plan_clear();
    master.plan_add(1'b1, 2'd2, write, size, address, 32'hFFFF_FFFF, 1'b1);
    master.plan[0].cancel_next_on_error = 1'b1;
    master.plan_write(view_address(tile, parameter_index), {8'h00, cancelled_value});
    master.plan_read(view_address(tile, parameter_index), {8'h00, value});
    master.run_plan();
    if (!master.plan[1].cancelled) begin
      report("transfer after an ERROR was not cancelled");
    end
  endtask

  task automatic ahb_protocol_test();
    logic [31:0] status;
    logic [63:0] descriptor;
    bit error;
    int beat;
    int polls;

    sender.clear();
    sums.clear();
    startup();
    time_limit_ns = 200000.0;

    // reset values
    master.plan_clear();
    master.plan_read(CTRL, 32'h0);
    master.plan_read(STATUS, 32'h0);
    master.run_plan();

    // every VIEW register, back to back, reserved bits written as ones
    master.plan_clear();
    for (int tile = 0; tile < 8; tile++) begin
      for (int p = 0; p < 9; p++) begin
        master.plan_write(view_address(tile, p), {8'hFF, pattern(tile, p)});
        view_shadow[tile][p] = pattern(tile, p);
      end
    end
    master.run_plan();
    master.plan_clear();
    for (int tile = 0; tile < 8; tile++) begin
      for (int p = 0; p < 9; p++) begin
        master.plan_read(view_address(tile, p), {8'h00, view_shadow[tile][p]});
      end
    end
    master.run_plan();

    // read after write, back to back
    master.plan_clear();
    master.plan_write(view_address(5, 3), 32'h0012_3456);
    master.plan_read(view_address(5, 3), 32'h0012_3456);
    master.plan_write(view_address(5, 3), 32'h00FE_DCBA);
    master.plan_write(view_address(6, 7), 32'h0080_0001);
    master.plan_read(view_address(5, 3), 32'h00FE_DCBA);
    master.plan_read(view_address(6, 7), 32'h0080_0001);
    master.plan_write(view_address(6, 7), 32'h007F_FFFF);
    master.plan_read(view_address(6, 7), 32'h007F_FFFF);
    master.plan_read(STATUS, 32'h0);
    master.plan_read(CTRL, 32'h0);
    master.run_plan();
    view_shadow[5][3] = 24'hFE_DCBA;
    view_shadow[6][7] = 24'h7F_FFFF;

    // ERROR responses: size, alignment, unmapped addresses
    ahb_error_then(3'd0, view_address(1, 2), 1'b1, 1, 2);
    ahb_error_then(3'd1, view_address(1, 2), 1'b1, 1, 3);
    ahb_error_then(3'd3, view_address(1, 2), 1'b1, 1, 4);
    ahb_error_then(3'd1, view_address(1, 2), 1'b0, 1, 5);
    ahb_error_then(3'd2, view_address(2, 0) | 12'h1, 1'b1, 2, 0);
    ahb_error_then(3'd2, view_address(2, 0) | 12'h2, 1'b1, 2, 1);
    ahb_error_then(3'd2, view_address(2, 0) | 12'h3, 1'b1, 2, 2);
    ahb_error_then(3'd2, STATUS | 12'h2, 1'b0, 2, 3);
    ahb_error_then(3'd2, 12'h008, 1'b1, 3, 0);
    ahb_error_then(3'd2, 12'h00C, 1'b0, 3, 1);
    ahb_error_then(3'd2, 12'h0FC, 1'b1, 3, 2);
    ahb_error_then(3'd2, view_address(0, 9), 1'b1, 3, 3);
    ahb_error_then(3'd2, view_address(4, 15), 1'b0, 3, 4);
    ahb_error_then(3'd2, 12'h300, 1'b1, 3, 5);
    ahb_error_then(3'd2, 12'h800, 1'b0, 3, 6);
    ahb_error_then(3'd2, 12'hFFC, 1'b1, 3, 7);
    master.plan_clear();
    for (int p = 0; p < 9; p++) begin
      master.plan_read(view_address(1, p), {8'h00, view_shadow[1][p]});
    end
    master.run_plan();

    // Another slave holds HREADY low while our transfer waits in its
    // address phase. A write taken too early would store the other
    // slave's write data.
    master.plan_clear();
    master.plan_other(3);
    master.plan_write(view_address(4, 0), 32'h0033_1100);
    master.plan_read(view_address(4, 0), 32'h0033_1100);
    master.plan_other(2);
    master.plan_read(view_address(4, 1), {8'h00, view_shadow[4][1]});
    master.plan_other(4);
    master.plan_add(1'b1, 2'd2, 1'b1, 3'd2, 12'h124, 32'h0, 1'b1);
    master.plan_other(1);
    master.plan_write(view_address(4, 2), 32'h0044_2200);
    master.plan_other(5);
    master.plan_read(view_address(4, 2), 32'h0044_2200);
    master.plan_read(view_address(4, 0), 32'h0033_1100);
    master.run_plan();
    view_shadow[4][0] = 24'h33_1100;
    view_shadow[4][2] = 24'h44_2200;

    // IDLE and BUSY with the slave selected write nothing; SEQ does
    master.plan_clear();
    master.plan_add(1'b1, 2'd0, 1'b1, 3'd2, view_address(5, 0), 32'h00AB_CDEF, 1'b0);
    master.plan_add(1'b1, 2'd1, 1'b1, 3'd2, view_address(5, 0), 32'h00AB_CDEF, 1'b0);
    master.plan_read(view_address(5, 0), {8'h00, view_shadow[5][0]});
    master.plan_add(1'b1, 2'd2, 1'b1, 3'd2, view_address(5, 4), 32'h0000_0054, 1'b0);
    master.plan_add(1'b1, 2'd1, 1'b1, 3'd2, view_address(5, 5), 32'h00DE_AD00, 1'b0);
    master.plan_add(1'b1, 2'd3, 1'b1, 3'd2, view_address(5, 5), 32'h0000_0055, 1'b0);
    master.plan_add(1'b1, 2'd3, 1'b1, 3'd2, view_address(5, 6), 32'h0000_0056, 1'b0);
    master.plan_add(1'b1, 2'd0, 1'b0, 3'd2, view_address(5, 6), 32'h0, 1'b0);
    master.plan_read(view_address(5, 4), 32'h0000_0054);
    master.plan_add(1'b1, 2'd3, 1'b0, 3'd2, view_address(5, 5), 32'h0, 1'b0);
    master.plan[master.plan_count - 1].check_read = 1'b1;
    master.plan[master.plan_count - 1].expect_rdata = 32'h0000_0055;
    master.plan_read(view_address(5, 6), 32'h0000_0056);
    master.run_plan();
    view_shadow[5][4] = 24'h54;
    view_shadow[5][5] = 24'h55;
    view_shadow[5][6] = 24'h56;

    // writes to STATUS and CTRL that change nothing
    master.plan_clear();
    master.plan_write(STATUS, 32'h0000_0000);
    master.plan_write(STATUS, 32'hFFFF_FFE7);
    master.plan_write(CTRL, 32'h0000_0000);
    master.plan_write(CTRL, 32'hFFFF_FFFE);
    master.plan_read(STATUS, 32'h0);
    master.plan_read(CTRL, 32'h0);
    master.run_plan();

    // Apply rules. All views zero, so every row misses. Two applies fill
    // both banks, and the third waits until a pass has drained.
    master.plan_clear();
    for (int tile = 0; tile < 8; tile++) begin
      for (int p = 0; p < 9; p++) begin
        master.plan_write(view_address(tile, p), 32'h0);
        view_shadow[tile][p] = '0;
      end
    end
    master.run_plan();
    // An APPLY counts as outstanding from its data phase, so the transfer
    // whose address phase overlaps it sees the apply.
    master.plan_clear();
    master.plan_write(CTRL, 32'h1);
    master.plan_write(view_address(0, 0), 32'h0000_0777, 1'b1);
    master.plan_read(view_address(0, 0), 32'h0);
    master.run_plan();
    wait_apply_done();
    if (host_wait_polls >= 200) begin
      report($sformatf("apply with a free bank took %0d STATUS reads", host_wait_polls));
    end
    master.plan_clear();
    master.plan_write(CTRL, 32'h1);
    master.plan_read(STATUS, APPLY_PENDING, APPLY_PENDING);
    master.run_plan();
    wait_apply_done();
    master.plan_clear();
    master.plan_write(CTRL, 32'h1);
    master.plan_write(CTRL, 32'h1, 1'b1);
    master.run_plan();
    for (int i = 0; i < 100; i++) begin
      master.read(STATUS, status, error);
      if ((status & APPLY_PENDING) == 0) begin
        report("third apply completed with both banks in use");
        break;
      end
    end
    master.plan_clear();
    master.plan_write(view_address(0, 0), 32'h0000_0777, 1'b1);
    master.plan_write(view_address(7, 8), 32'h0000_0777, 1'b1);
    master.plan_write(CTRL, 32'h1, 1'b1);
    master.plan_write(CTRL, 32'h0, 1'b1);
    master.plan_read(view_address(0, 0), 32'h0);
    master.plan_read(view_address(7, 8), 32'h0);
    master.plan_read(STATUS, APPLY_PENDING);
    master.run_plan();

    // stream: pass 0 of one row, then two passes whose slabs overrun
    sender.beats[0] = {64'h0001_0002_0003_0004, 2'b11, 21'h0, 11'd1, 10'd0, 10'd0, 10'd0};
    beat = 1;
    for (int pass = 0; pass < 2; pass++) begin
      descriptor = {2'b00, 21'h0, 11'd1000, 10'd0, 10'd5, 10'd100};
      for (int w = 0; w < 1102; w++) begin
        if (w == 1001) begin
          descriptor = {2'b11, 21'h0, 11'd100, 10'd4, 10'd5, 10'd100};
        end
        else if (w != 0) begin
          descriptor = {16'(w), 16'(w + 1), 16'(w + 2), 16'(pass)};
        end
        if (w % 2 == 0) begin
          sender.beats[beat][63:0] = descriptor;
        end
        else begin
          sender.beats[beat][127:64] = descriptor;
          beat++;
        end
      end
    end
    for (int w = 0; w < 3 * PASS_WORDS; w++) begin
      sums.expected[w] = 64'h0;
    end
    sums.expected_count = PASS_WORDS;
    sender.beat_count = 1;
    sender.enable = 1;

    while (sums.received < PASS_WORDS) @(posedge clk_core);
    wait_apply_done();
    for (int i = 0; i < 40; i++) begin
      master.read(STATUS, status, error);
      if ((status & (APPLY_PENDING | OVERRUN)) != 0) begin
        report($sformatf("STATUS reads 0x%08h after the pass that freed a bank", status));
        break;
      end
    end

    // overrun sets the sticky bit, writing 1 clears it
    sums.expected_count = 2 * PASS_WORDS;
    fork
      time_missing_rows(1 + 551, PASS_WORDS);
    join_none
    sender.beat_count = 1 + 551;
    polls = 0;
    do begin
      master.read(STATUS, status, error);
      polls++;
    end while ((status & CORE_BUSY) == 0 && polls < 100);
    if ((status & CORE_BUSY) == 0) begin
      report("STATUS.CORE_BUSY never 1 while a pass was in flight");
    end
    while (sums.received < 2 * PASS_WORDS) @(posedge clk_core);
    master.plan_clear();
    master.plan_read(STATUS, OVERRUN, OVERRUN);
    master.plan_write(STATUS, 32'h0);
    master.plan_read(STATUS, OVERRUN, OVERRUN);
    master.plan_write(STATUS, OVERRUN);
    master.plan_read(STATUS, 32'h0, OVERRUN);
    master.run_plan();

    // fabric reset clears it too, and the first transfer after it is taken
    sums.expected_count = 3 * PASS_WORDS;
    fork
      time_missing_rows(1 + 2 * 551, 2 * PASS_WORDS);
    join_none
    sender.beat_count = 1 + 2 * 551;
    while (sums.received < 3 * PASS_WORDS) @(posedge clk_core);
    master.read(STATUS, status, error);
    if ((status & OVERRUN) == 0) begin
      report("STATUS.OVERRUN not set by the second overrun");
    end
    master.reset_assert(1);
    master.wait_cycles(1);
    master.plan_clear();
    master.plan_write(view_address(3, 8), 32'h0000_0BEE);
    master.plan_read(STATUS, 32'h0);
    master.plan_read(view_address(3, 8), 32'h0000_0BEE);
    master.plan_read(view_address(2, 8), 32'h0);
    master.run_plan(1'b1);
    repeat (300) @(posedge clk_core);
    if (sender.accepted != sender.beat_count || sums.received != 3 * PASS_WORDS) begin
      report($sformatf("%0d beats and %0d words at the end", sender.accepted, sums.received));
    end

    // passes held between slabs, one row of one update each
    master.plan_clear();
    for (int tile = 0; tile < 8; tile++) begin
      master.plan_write(view_address(tile, 0), 32'h0000_1000);
      master.plan_write(view_address(tile, 1), 32'h0);
      master.plan_write(view_address(tile, 2), 32'h0);
      master.plan_write(view_address(tile, 3), {8'h00, 24'(-32768 * tile)});
      master.plan_write(view_address(tile, 4), 32'h0);
      master.plan_write(view_address(tile, 5), 32'h0000_8000);
      master.plan_write(view_address(tile, 6), 32'h0000_1000);
      master.plan_write(view_address(tile, 7), {8'h00, 24'(-12288)});
      master.plan_write(view_address(tile, 8), 32'h0000_1000);
    end
    master.run_plan();
    beat = sender.beat_count;
    for (int tile = 0; tile < 8; tile++) begin
      for (int phase = 0; phase < 5; phase++) begin
        busy_pause_pass(tile, phase, beat);
      end
    end
    repeat (300) @(posedge clk_core);
    if (sender.accepted != sender.beat_count || sums.received != sums.expected_count) begin
      report($sformatf("%0d beats and %0d words after the held passes", sender.accepted, sums.received));
    end

    // the issue stage's rate, as in issue_rate
    issue_rate_pass(beat);
    repeat (300) @(posedge clk_core);
    if (sender.accepted != sender.beat_count || sums.received != sums.expected_count) begin
      report($sformatf("%0d beats and %0d words after the issue rate pass", sender.accepted, sums.received));
    end
  endtask

  // main
  initial begin
    real half;
    $timeformat(-9, 3, " ns", 0);
    for (int tile = 0; tile < 8; tile++) begin
      for (int p = 0; p < 9; p++) begin
        view_shadow[tile][p] = '0;
      end
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.888;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    master.verbose = $test$plusargs("verbose");
    sender.period_ns = core_period_ns;
    sums.period_ns = core_period_ns;
    master.period_ns = fabric_period_ns;
    $display("test %s, core period %0.3f ns, fabric period %0.3f ns, seed %0d",
             test_name, core_period_ns, fabric_period_ns, seed);

    half = core_period_ns / 2.0;
    fork
      forever begin
        #(half);
        clk_core = ~clk_core;
      end
      begin
        #(fabric_phase_ns);
        forever begin
          #(fabric_period_ns / 2.0);
          clk_fabric = ~clk_fabric;
        end
      end
      begin
        #1.0;
        judge_reset = 1;
      end
    join_none

    case (test_name)
      "workload": run_case("workload", "updates_per_cycle");
      "full_drain": run_case("full_drain", "");
      "pass_end_miss": run_case("pass_end_miss", "");
      "view_change": run_case("view_change", "");
      "clipped_stacks": run_case("clipped_stacks", "clipped_updates_per_cycle");
      "saturate": run_case("saturate", "");
      "core_reset": core_reset_test();
      "fabric_reset": fabric_reset_test();
      "ahb_protocol": ahb_protocol_test();
      "backpressure": backpressure_test();
      "issue_rate": issue_rate_test();
      "": finish_run("no +test given");
      default: run_case(test_name, "");
    endcase
    finish_run();
  end

endmodule
