// Two ping-pong sets of four slab buffer macros, written by the slab writer
// and read by the broadcast. A macro takes the writer's address only in a
// cycle in which the writer writes it. Read data is selected by the set and
// buffer of the read one cycle earlier.
module fp_slab_buffers
  import fp_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(SLAB_WORDS / 4)
) (
  input  logic                    clk,

  // slab writer
  input  logic [3:0]              write_enable,
  input  logic                    write_set,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [3:0][63:0]        write_data,

  // broadcast
  input  logic                    read_valid,
  input  logic                    read_set,
  input  logic [1:0]              read_buffer,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [63:0]             read_data
);

  logic [1:0][3:0][63:0] macro_data;
  logic                  data_set;
  logic [1:0]            data_buffer;

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar buffer = 0; buffer < 4; buffer++) begin : g_buffer
      logic                    write;
      logic                    read;
      logic [ADDRESS_BITS-1:0] address;

      assign write = write_enable[buffer] && write_set == 1'(set);
      assign read = read_valid && read_set == 1'(set) && read_buffer == 2'(buffer);
      assign address = write ? write_address : read_address;

      fp_sram_256x64 u_buffer (
        .clk          (clk),
        .enable       (write || read),
        .write_enable (write),
        .address      (address),
        .write_data   (write_data[buffer]),
        .read_data    (macro_data[set][buffer])
      );
    end
  end

  // read data select
  always_ff @(posedge clk) begin
    data_set <= read_set;
    data_buffer <= read_buffer;
  end

  assign read_data = macro_data[data_set][data_buffer];

endmodule
