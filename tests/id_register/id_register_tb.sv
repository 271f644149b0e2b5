// ID register at 0x010 of fp_top, transfer by transfer through the AHB-Lite port
module id_register_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The expected ID can be given as +id=HEX, for a metal revision's trial.
  parameter logic [31:0] ID_EXPECTED = 32'h4650_0160;

  localparam real CORE_PERIOD_NS = 0.888;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam real FABRIC_PHASE_NS = 0.37;
  localparam real HOLD_NS = 0.1;
  localparam real SETUP_NS = 0.02;
  localparam real EARLY_NS = 0.05;
  localparam real TIME_LIMIT_NS = 20000.0;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ID = 12'h010;
  localparam logic [31:0] CORE_RESET = 32'h02;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // ports
  logic         vox_in_ready;
  logic         sum_out_valid;
  logic [63:0]  sum_out_data;
  logic         sum_out_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [8:0]   scan_out;

  // one slave on the bus, so HREADY is its HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  fp_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .vox_in_valid  (1'b0),
    .vox_in_data   (128'd0),
    .vox_in_ready  (vox_in_ready),
    .sum_out_valid (sum_out_valid),
    .sum_out_data  (sum_out_data),
    .sum_out_last  (sum_out_last),
    .sum_out_ready (1'b1),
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
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // results
  logic [31:0] id_expected;
  int checks = 0;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $error("%s", message);
  endtask

  task automatic finish_test();
    $display("id register: %0d checks, %0d failed, expected ID 0x%08h", checks, failures, id_expected);
    if (failures == 0) begin
      $display("TEST PASS");
    end
    else begin
      $display("TEST FAIL");
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("time limit of %0.0f ns reached", TIME_LIMIT_NS));
    finish_test();
  end

  // transfer plan
  typedef struct {
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
    bit          error;
    bit          check_data;
    bit          cancel_next;
    logic [31:0] read_data;
  } transfer_t;

  transfer_t plan [$];

  task automatic add(input logic [1:0] trans, input logic write, input logic [2:0] size,
                     input logic [11:0] address, input logic [31:0] data, input bit error,
                     input bit check_data = 1'b0, input bit cancel_next = 1'b0);
    transfer_t item;
    item.trans = trans;
    item.write = write;
    item.size = size;
    item.address = address;
    item.data = data;
    item.error = error;
    item.check_data = check_data;
    item.cancel_next = cancel_next;
    item.read_data = 'x;
    plan.push_back(item);
  endtask

  task automatic read(input logic [11:0] address, input logic [31:0] expected);
    add(NONSEQ, 1'b0, 3'd2, address, expected, 1'b0, 1'b1);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    add(NONSEQ, 1'b1, 3'd2, address, data, 1'b0);
  endtask

  task automatic refused(input logic write, input logic [11:0] address, input logic [2:0] size = 3'd2,
                         input logic [31:0] data = 32'hFFFF_FFFF, input bit cancel_next = 1'b0);
    add(NONSEQ, write, size, address, data, 1'b1, 1'b0, cancel_next);
  endtask

  task automatic idle(input logic write = 1'b0, input logic [11:0] address = ID);
    add(IDLE, write, 3'd2, address, 32'hFFFF_FFFF, 1'b0);
  endtask

  function automatic string describe(input transfer_t item);
    if (item.trans == IDLE) begin
      return $sformatf("IDLE %s 0x%03h", item.write ? "write" : "read", item.address);
    end
    if (item.write) begin
      return $sformatf("write 0x%08h to 0x%03h size %0d", item.data, item.address, item.size);
    end
    return $sformatf("read of 0x%03h size %0d", item.address, item.size);
  endfunction

  // One data phase has ended: its response against the plan, and for an
  // OKAY read the data early in the cycle and at its end.
  task automatic judge(input int index, input bit error_first, input logic [31:0] early_data);
    bit error;
    string name;
    name = describe(plan[index]);
    checks++;
    if (error_first) begin
      error = 1'b1;
      if (ahb_hresp !== 1'b1) begin
        fail($sformatf("%s: ERROR ends with OKAY in its second cycle", name));
      end
    end
    else begin
      error = ahb_hresp !== 1'b0;
      if (error) begin
        fail($sformatf("%s: HRESP %b without the ERROR's first cycle", name, ahb_hresp));
      end
    end
    if (error != plan[index].error) begin
      fail($sformatf("%s: got %s, expected %s", name, error ? "ERROR" : "OKAY",
                     plan[index].error ? "ERROR" : "OKAY"));
    end
    plan[index].read_data = ahb_hrdata;
    if (!error && plan[index].check_data) begin
      checks++;
      if (ahb_hrdata !== plan[index].data) begin
        fail($sformatf("%s: data 0x%08h, expected 0x%08h", name, ahb_hrdata, plan[index].data));
      end
      else if (early_data !== ahb_hrdata) begin
        fail($sformatf("%s: data 0x%08h early in its data phase, 0x%08h at the end", name,
                       early_data, ahb_hrdata));
      end
    end
  endtask

  // Runs the plan with pipelined address and data phases: each transfer's
  // address phase goes out in the data phase of the one before. Inputs change
  // HOLD_NS after a rising edge of clk_fabric and outputs are judged SETUP_NS
  // before the next.
  task automatic run_plan();
    int address_index = 0;
    int data_index = -1;
    int cycles = 0;
    bit error_first = 1'b0;
    bit drop_next = 1'b0;
    logic [31:0] early_data;

    while (address_index < plan.size() || data_index >= 0) begin
      @(posedge clk_fabric);
      #(HOLD_NS);

      // address phase
      if (!drop_next && address_index < plan.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = plan[address_index].trans;
        ahb_hwrite = plan[address_index].write;
        ahb_hsize = plan[address_index].size;
        ahb_haddr = plan[address_index].address;
      end
      else begin
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_haddr = '0;
      end

      // write data of the data phase, else a pattern that no check expects
      if (data_index >= 0 && plan[data_index].write) begin
        ahb_hwdata = plan[data_index].data;
      end
      else begin
        ahb_hwdata = 32'hDEAD_0000 | 32'(cycles);
      end

      #(EARLY_NS);
      early_data = ahb_hrdata;
      #(FABRIC_PERIOD_NS - HOLD_NS - EARLY_NS - SETUP_NS);

      if (data_index < 0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("HREADYOUT %b, HRESP %b with no data phase", ahb_hreadyout, ahb_hresp));
        end
      end
      else if (ahb_hreadyout === 1'b0) begin
        // first cycle of an ERROR
        if (ahb_hresp !== 1'b1) begin
          fail($sformatf("%s: wait state with HRESP %b", describe(plan[data_index]), ahb_hresp));
        end
        if (error_first) begin
          fail($sformatf("%s: ERROR longer than two cycles", describe(plan[data_index])));
        end
        error_first = 1'b1;
        if (plan[data_index].cancel_next && address_index < plan.size()) begin
          drop_next = 1'b1;
        end
      end
      else if (ahb_hreadyout === 1'b1) begin
        judge(data_index, error_first, early_data);
        error_first = 1'b0;
      end
      else begin
        fail($sformatf("%s: HREADYOUT %b", describe(plan[data_index]), ahb_hreadyout));
      end

      // the next address phase is taken when HREADY is high
      if (ahb_hready === 1'b1) begin
        if (drop_next) begin
          drop_next = 1'b0;
          address_index++;
          data_index = -1;
        end
        else if (address_index < plan.size()) begin
          data_index = address_index;
          address_index++;
        end
        else begin
          data_index = -1;
        end
      end

      cycles++;
      if (cycles > 4 * plan.size() + 8) begin
        fail("the plan does not finish");
        break;
      end
    end
  endtask

  function automatic logic [11:0] view_address(input int tile, input int parameter_index);
    return 12'h100 + 12'(tile * 'h40) + 12'(parameter_index * 4);
  endfunction

  // test
  logic [31:0] status;
  int polls;
  logic [11:0] neighbours [$];

  initial begin
    if (!$value$plusargs("id=%h", id_expected)) begin
      id_expected = ID_EXPECTED;
    end
    $display("id register test, expected ID 0x%08h", id_expected);

    // reset: the fabric released just after an edge, the core off any edge
    fork
      begin
        repeat (4) @(posedge clk_fabric);
        #(HOLD_NS);
        checks++;
        if (ahb_hreadyout !== 1'b1) begin
          fail($sformatf("HREADYOUT %b in fabric reset", ahb_hreadyout));
        end
        rst_fabric_n = 1'b1;
      end
      begin
        #13.7;
        rst_core_n = 1'b1;
      end
    join

    // STATUS until the core has left reset
    polls = 0;
    do begin
      plan.delete();
      add(NONSEQ, 1'b0, 3'd2, STATUS, '0, 1'b0);
      run_plan();
      status = plan[0].read_data;
      polls++;
    end while ((status & CORE_RESET) != 0 && polls < 40);

    // reset values, a VIEW register and the ID, read back to back
    plan.delete();
    read(STATUS, 32'h0);
    read(ID, id_expected);
    write(view_address(2, 5), 32'h00A5_5A3C);
    read(view_address(2, 5), 32'h00A5_5A3C);
    write(view_address(0, 4), 32'h0012_3456);
    write(view_address(4, 4), 32'h0065_4321);
    idle();
    read(ID, id_expected);
    read(ID, id_expected);
    read(STATUS, 32'h0);
    read(ID, id_expected);
    idle(1'b1);
    read(ID, id_expected);
    write(view_address(2, 5), 32'h00A5_5A3C);
    read(ID, id_expected);
    read(view_address(2, 5), 32'h00A5_5A3C);
    run_plan();

    // Writes of ID, each with the next transfer on the bus. Behind the
    // second, a VIEW write is cancelled in the ERROR's second cycle and must
    // not be taken. Data 1 and 0x18 would start an apply or clear the sticky
    // bits if the write reached CTRL or STATUS.
    plan.delete();
    refused(1'b1, ID, 3'd2, 32'hFFFF_FFFF);
    read(ID, id_expected);
    refused(1'b1, ID, 3'd2, 32'h0000_0000, 1'b1);
    write(view_address(2, 5), 32'h005A_A5C3);
    read(ID, id_expected);
    refused(1'b1, ID, 3'd2, 32'h0000_0001);
    read(STATUS, 32'h0);
    refused(1'b1, ID, 3'd2, 32'h0000_0018);
    refused(1'b1, ID, 3'd2, ~id_expected);
    idle();
    read(ID, id_expected);
    read(STATUS, 32'h0);
    read(view_address(2, 5), 32'h00A5_5A3C);
    run_plan();

    // sizes other than a word at 0x010, and word and byte accesses at 0x011
    // to 0x013, reads and writes, with a read of ID behind each group
    plan.delete();
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        refused(1'b0, ID, 3'(size));
        refused(1'b1, ID, 3'(size));
        read(ID, id_expected);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      refused(1'b0, ID + 12'(offset));
      refused(1'b1, ID + 12'(offset));
      refused(1'b0, ID + 12'(offset), 3'd0);
      read(ID, id_expected);
    end
    refused(1'b0, ID + 12'h2, 3'd1);
    refused(1'b1, ID + 12'h2, 3'd1, 32'h0000_0001);
    read(ID, id_expected);
    run_plan();

    // 0x008 and 0x00C stay unmapped, and so do the addresses one bit away
    // from 0x010 that no register decodes. Those that do decode (CTRL and
    // two VIEW registers) read their own values.
    plan.delete();
    neighbours = '{12'h008, 12'h00C, 12'h014, 12'h018, 12'h030, 12'h050, 12'h090, 12'h410, 12'h810};
    foreach (neighbours[index]) begin
      refused(1'b0, neighbours[index]);
      refused(1'b1, neighbours[index]);
      read(ID, id_expected);
    end
    read(CTRL, 32'h0);
    read(view_address(0, 4), 32'h0012_3456);
    read(view_address(4, 4), 32'h0065_4321);
    read(ID, id_expected);
    run_plan();

    // nothing has changed
    plan.delete();
    read(STATUS, 32'h0);
    read(view_address(2, 5), 32'h00A5_5A3C);
    read(ID, id_expected);
    run_plan();

    finish_test();
  end

endmodule
