// AHB-Lite slave in front of the configuration registers
//
// The address phase is sampled whenever ahb_hready is high, and every
// transfer is answered from flops: OKAY with zero wait states, or the
// two-cycle ERROR for a bad size, a misaligned address or anything the
// registers refuse. Read data is taken from the registers in the address
// phase, and writes are handed to them in their data phase with ahb_hwdata.
module fp_ahb_slave (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // address phase to the registers
  output logic        request_write,
  output logic [9:0]  request_address,
  input  logic        request_error,
  input  logic [31:0] request_read_data,

  // data phase to the registers
  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [31:0] write_data
);

  logic transfer;
  logic format_error;
  logic error;
  logic ready;

  // NONSEQ and SEQ are served alike, and so are IDLE and BUSY
  logic unused_sequential;
  assign unused_sequential = ahb_htrans[0];

  // address phase
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign format_error = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
  assign error = format_error | request_error;

  assign request_write = ahb_hwrite;
  assign request_address = ahb_haddr[11:2];

  // response
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      ready <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (!ready) begin
      ready <= 1'b1;
    end else begin
      ready <= !(transfer && error);
      ahb_hresp <= transfer && error;
    end
  end

  // AHB-Lite wants a slave in reset to show ready at once, so the reset
  // forces it high without waiting for a clock edge. The flop itself keeps
  // its synchronous reset.
  assign ahb_hreadyout = ready || !rst_fabric_n;

  // Read data is loaded for refused reads too, because the master ignores
  // it under ERROR and the enable stays off the decode path.
  always_ff @(posedge clk_fabric) begin
    if (transfer && !ahb_hwrite) begin
      ahb_hrdata <= request_read_data;
    end
  end

  // write data phase
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= transfer && ahb_hwrite && !error;
    end
  end

  always_ff @(posedge clk_fabric) begin
    write_address <= ahb_haddr[11:2];
  end

  assign write_data = ahb_hwdata;

  // Checks start once a reset has been seen, because gate-level runs start
  // the flops from random or all-ones states.
  bit reset_seen = 1'b0;
  cover property (@(posedge clk_fabric) rst_fabric_n === 1'b0) reset_seen = 1'b1;

  // checks
  idle_without_wait : assert property (
    @(posedge clk_fabric) disable iff (!rst_fabric_n || !reset_seen)
    ahb_hsel && ahb_hready && !ahb_htrans[1] |=> ahb_hreadyout
  );

  error_second_cycle : assert property (
    @(posedge clk_fabric) disable iff (!rst_fabric_n || !reset_seen)
    !ahb_hreadyout |=> ahb_hreadyout && ahb_hresp
  );

endmodule
