// AHB-Lite master, HRESETn driver and interconnect ready for the fp_top testbench
module fp_ahb_master (
  input  logic        clk,
  output logic        rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PLAN_SIZE = 512;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] NONSEQ = 2'd2;

  // Inputs change this long after a rising edge, and outputs are read this
  // long before the next one, so zero-delay netlists see no race.
  real period_ns = 2.0;
  real hold_ns = 0.1;
  real setup_ns = 0.02;

  // transfer plan
  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          other_waits;
    logic        expect_error;
    logic        check_read;
    logic [31:0] read_mask;
    logic [31:0] expect_rdata;
    logic        cancel_next_on_error;
    logic        done;
    logic        cancelled;
    logic        got_error;
    logic [31:0] rdata;
  } transfer_t;

  transfer_t plan [PLAN_SIZE];
  int plan_count = 0;

  int errors = 0;
  int transfers = 0;
  bit verbose = 0;
  bit data_ours = 0;
  bit other_ready = 1;
  logic [31:0] junk_state = 32'h1234_5678;

  // interconnect HREADY: our slave's HREADYOUT during our data phase
  assign hready = data_ours ? hreadyout : other_ready;

  initial begin
    rst_n = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic logic [31:0] junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  task automatic report(input string message);
    errors++;
    $display("ERROR %t ahb: %s", $realtime, message);
  endtask

  // plan building
  task automatic plan_clear();
    plan_count = 0;
  endtask

  task automatic plan_add(input logic sel, input logic [1:0] trans, input logic write,
                          input logic [2:0] size, input logic [11:0] addr,
                          input logic [31:0] wdata, input logic expect_error);
    transfer_t item;
    item.sel = sel;
    item.trans = trans;
    item.write = write;
    item.size = size;
    item.addr = addr;
    item.wdata = wdata;
    item.other_waits = 0;
    item.expect_error = expect_error;
    item.check_read = 1'b0;
    item.read_mask = '1;
    item.expect_rdata = '0;
    item.cancel_next_on_error = 1'b0;
    item.done = 1'b0;
    item.cancelled = 1'b0;
    item.got_error = 1'b0;
    item.rdata = '0;
    if (plan_count >= PLAN_SIZE) begin
      report("plan overflow");
      return;
    end
    plan[plan_count] = item;
    plan_count++;
  endtask

  task automatic plan_write(input logic [11:0] addr, input logic [31:0] data,
                            input logic expect_error = 1'b0);
    plan_add(1'b1, NONSEQ, 1'b1, 3'd2, addr, data, expect_error);
  endtask

  task automatic plan_read(input logic [11:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = '1, input logic expect_error = 1'b0);
    plan_add(1'b1, NONSEQ, 1'b0, 3'd2, addr, '0, expect_error);
    plan[plan_count - 1].check_read = !expect_error;
    plan[plan_count - 1].read_mask = mask;
    plan[plan_count - 1].expect_rdata = expected;
  endtask

  // A transfer to another slave, whose data phase holds HREADY low for
  // the given number of cycles.
  task automatic plan_other(input int waits);
    plan_add(1'b0, NONSEQ, 1'b1, 3'd2, 12'h7F0, junk(), 1'b0);
    plan[plan_count - 1].other_waits = waits;
  endtask

  // bus phases
  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  task automatic drive_address(input int index);
    hsel = plan[index].sel;
    htrans = plan[index].trans;
    haddr = plan[index].addr;
    hwrite = plan[index].write;
    hsize = plan[index].size;
  endtask

  task automatic finish_transfer(input int index, input bit error);
    plan[index].done = 1'b1;
    plan[index].got_error = error;
    plan[index].rdata = hrdata;
    transfers++;
    if (!plan[index].sel) begin
      return;
    end
    if (verbose) begin
      $display("%t ahb: %s 0x%03h size %0d trans %0d data 0x%08h %s", $realtime,
               plan[index].write ? "write" : "read", plan[index].addr, plan[index].size,
               plan[index].trans, plan[index].write ? plan[index].wdata : hrdata,
               error ? "ERROR" : "OKAY");
    end
    if (error != plan[index].expect_error) begin
      report($sformatf("%s %s 0x%03h size %0d trans %0d: got %s, expected %s",
                       plan[index].write ? "write" : "read",
                       plan[index].write ? $sformatf("0x%08h to", plan[index].wdata) : "of",
                       plan[index].addr, plan[index].size, plan[index].trans,
                       error ? "ERROR" : "OKAY", plan[index].expect_error ? "ERROR" : "OKAY"));
    end
    else if (plan[index].check_read && !error &&
             ((hrdata & plan[index].read_mask) !== (plan[index].expect_rdata & plan[index].read_mask))) begin
      report($sformatf("read of 0x%03h: got 0x%08h, expected 0x%08h (mask 0x%08h)",
                       plan[index].addr, hrdata, plan[index].expect_rdata, plan[index].read_mask));
    end
  endtask

  // Runs the plan with pipelined address and data phases. With
  // release_reset set, HRESETn rises in the cycle that carries the first
  // address phase. Returns just before the edge that ends the last data
  // phase.
  task automatic run_plan(input bit release_reset = 1'b0);
    int address_index = 0;
    int data_index = -1;
    int waits_left = 0;
    int cycles = 0;
    bit error_first = 1'b0;
    bit force_idle = 1'b0;
    bit bus_ready;

    while (address_index < plan_count || data_index >= 0) begin
      @(posedge clk);
      #(hold_ns);
      if (release_reset) begin
        rst_n = 1'b1;
        release_reset = 1'b0;
      end

      if (!force_idle && address_index < plan_count) begin
        drive_address(address_index);
      end
      else begin
        drive_idle();
      end

      if (data_index >= 0 && plan[data_index].write && plan[data_index].trans[1]) begin
        hwdata = plan[data_index].wdata;
      end
      else begin
        hwdata = junk();
      end
      data_ours = data_index >= 0 && plan[data_index].sel;
      other_ready = !(data_index >= 0 && !plan[data_index].sel && waits_left > 0);

      #(period_ns - hold_ns - setup_ns);
      bus_ready = hready;
      if (data_ours && hreadyout !== 1'b0 && hreadyout !== 1'b1) begin
        report("ahb_hreadyout is unknown in a data phase");
      end

      if (data_index >= 0 && plan[data_index].sel) begin
        if (!hreadyout) begin
          if (hresp !== 1'b1) begin
            report($sformatf("wait state without ERROR on 0x%03h", plan[data_index].addr));
          end
          if (error_first) begin
            report($sformatf("ERROR response on 0x%03h longer than two cycles", plan[data_index].addr));
          end
          error_first = 1'b1;
          if (plan[data_index].cancel_next_on_error && address_index < plan_count) begin
            force_idle = 1'b1;
            plan[address_index].cancelled = 1'b1;
          end
        end
        else begin
          if (hresp === 1'b1 && !error_first) begin
            report($sformatf("ERROR on 0x%03h without its first cycle", plan[data_index].addr));
          end
          if (hresp !== 1'b1 && error_first) begin
            report($sformatf("ERROR on 0x%03h ends with OKAY", plan[data_index].addr));
          end
          finish_transfer(data_index, error_first || hresp === 1'b1);
          error_first = 1'b0;
        end
      end
      else if (data_index >= 0) begin
        // An ERROR from our slave here means it took an address phase
        // while HREADY was low.
        if (hresp === 1'b1) begin
          report("ahb_hresp high during another slave's data phase");
        end
        if (waits_left > 0) begin
          waits_left--;
        end
        else begin
          finish_transfer(data_index, 1'b0);
        end
      end

      if (bus_ready) begin
        if (force_idle) begin
          force_idle = 1'b0;
          address_index++;
          data_index = -1;
        end
        else if (address_index < plan_count) begin
          data_index = address_index;
          waits_left = plan[address_index].other_waits;
          address_index++;
        end
        else begin
          data_index = -1;
        end
      end

      cycles++;
      if (cycles > 100 * PLAN_SIZE) begin
        report("plan does not finish");
        break;
      end
    end
    data_ours = 1'b0;
    other_ready = 1'b1;
  endtask

  // single transfers
  task automatic write(input logic [11:0] addr, input logic [31:0] data,
                       output bit error, input bit expect_error = 1'b0);
    plan_clear();
    plan_write(addr, data, expect_error);
    run_plan();
    error = plan[0].got_error;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit error);
    plan_clear();
    plan_add(1'b1, NONSEQ, 1'b0, 3'd2, addr, '0, 1'b0);
    run_plan();
    data = plan[0].rdata;
    error = plan[0].got_error;
  endtask

  // HRESETn, asserted and released just after rising edges
  task automatic reset_assert(input int edges = 1);
    repeat (edges) @(posedge clk);
    #(hold_ns);
    rst_n = 1'b0;
    drive_idle();
  endtask

  task automatic reset_release();
    @(posedge clk);
    #(hold_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

endmodule
