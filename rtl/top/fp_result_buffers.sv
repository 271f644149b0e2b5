// Two result buffer macros that hold one pass each. The collector writes one
// while the egress reads the other, and read data is selected by the buffer of
// the read one cycle earlier.
module fp_result_buffers
  import fp_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(PASS_WORDS)
) (
  input  logic                    clk,

  // result collector
  input  logic                    write_valid,
  input  logic                    write_buffer,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [63:0]             write_data,

  // sum egress
  input  logic                    read_valid,
  input  logic                    read_buffer,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [63:0]             read_data
);

  logic [1:0][63:0] macro_data;
  logic             data_buffer;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic                    write;
    logic                    read;
    logic [ADDRESS_BITS-1:0] address;

    assign write = write_valid && write_buffer == 1'(buffer);
    assign read = read_valid && read_buffer == 1'(buffer);
    assign address = write ? write_address : read_address;

    fp_sram_128x64 u_buffer (
      .clk          (clk),
      .enable       (write || read),
      .write_enable (write),
      .address      (address),
      .write_data   (write_data),
      .read_data    (macro_data[buffer])
    );
  end

  // read data select
  always_ff @(posedge clk) begin
    data_buffer <= read_buffer;
  end

  assign read_data = macro_data[data_buffer];

endmodule
