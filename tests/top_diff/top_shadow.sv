// Release 1.5's top beside the bench's top, every output compared
//
// Release 1.6 mends three STATUS bits: CORE_BUSY holds for the whole pass,
// and OVERRUN and SATURATED are set again by events after a clear. A read
// of STATUS may therefore show 1 in bits 2 to 4 where 1.5 shows 0, and such
// a cycle is counted apart. Every other difference counts.
module top_shadow (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         clk_fabric,
  input logic         rst_fabric_n,

  // inputs, shared with the reference
  input logic         vox_in_valid,
  input logic [127:0] vox_in_data,
  input logic         sum_out_ready,
  input logic         ahb_hsel,
  input logic [11:0]  ahb_haddr,
  input logic [1:0]   ahb_htrans,
  input logic         ahb_hwrite,
  input logic [2:0]   ahb_hsize,
  input logic [31:0]  ahb_hwdata,
  input logic         ahb_hready,
  input logic         scan_en,
  input logic         scan_mode,
  input logic [8:0]   scan_in,

  // outputs of the top under test
  input logic         vox_in_ready,
  input logic         sum_out_valid,
  input logic [63:0]  sum_out_data,
  input logic         sum_out_last,
  input logic         ahb_hreadyout,
  input logic [31:0]  ahb_hrdata,
  input logic         ahb_hresp,
  input logic [8:0]   scan_out
);

  localparam int VALUE_BITS = 64;
  localparam int REPORTED = 3;

  // ID of 1.6 and of 1.5, without the metal revision
  localparam logic [23:0] ID_HIGH = 24'h4650_01;
  localparam logic [3:0] MINOR = 4'h6;
  localparam logic [3:0] REFERENCE_MINOR = 4'h5;

  // STATUS: word address and the mended bits
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [31:0] MENDED_BITS = 32'h0000_001C;

  // reference top
  logic         reference_vox_in_ready;
  logic         reference_sum_out_valid;
  logic [63:0]  reference_sum_out_data;
  logic         reference_sum_out_last;
  logic         reference_ahb_hreadyout;
  logic [31:0]  reference_ahb_hrdata;
  logic         reference_ahb_hresp;
  logic [8:0]   reference_scan_out;

  fp_top_1_5 u_reference (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .vox_in_valid  (vox_in_valid),
    .vox_in_data   (vox_in_data),
    .vox_in_ready  (reference_vox_in_ready),
    .sum_out_valid (reference_sum_out_valid),
    .sum_out_data  (reference_sum_out_data),
    .sum_out_last  (reference_sum_out_last),
    .sum_out_ready (sum_out_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (reference_ahb_hreadyout),
    .ahb_hrdata    (reference_ahb_hrdata),
    .ahb_hresp     (reference_ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  // The bench starts every flop at X, so each domain is compared from the
  // rising edge at which its flops first take their reset values: the edge
  // at which the core's synchronized reset reads low, and for the fabric the
  // edge at which rst_fabric_n does.
  logic core_comparing = 1'b0;
  logic fabric_comparing = 1'b0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint words = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (u_reference.core_reset_n === 1'b0) begin
      core_comparing <= 1'b1;
    end
    if (core_comparing && sum_out_valid === 1'b1 && sum_out_ready === 1'b1) begin
      words <= words + 1;
    end
  end

  // The read data flop loads on every accepted read, so it holds STATUS
  // from the edge that takes a read of 0x004 until the next read.
  logic status_held = 1'b0;
  longint reads = 0;

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
    if (rst_fabric_n === 1'b0) begin
      fabric_comparing <= 1'b1;
    end
    if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1 && ahb_hwrite === 1'b0) begin
      status_held <= ahb_haddr[11:2] === STATUS_WORD;
      reads <= reads + 1;
    end
  end

  // comparison, between the edges
  longint core_compared = 0;
  longint core_differing = 0;
  longint fabric_compared = 0;
  longint fabric_differing = 0;
  longint id_cycles = 0;
  longint status_cycles = 0;
  int reported [string];

  function automatic bit compare(input string domain, input longint cycle, input string port,
                                 input logic [VALUE_BITS-1:0] value, input logic [VALUE_BITS-1:0] reference);
    if (value === reference) begin
      return 1'b0;
    end
    if (reported[domain] < REPORTED) begin
      reported[domain]++;
      $display("differs: %s cycle %0d, %s: top %0h, 1.5 %0h", domain, cycle, port, value, reference);
    end
    return 1'b1;
  endfunction

  always @(negedge clk_core) begin
    bit differs;
    if (core_comparing) begin
      differs = 1'b0;
      differs |= compare("core", core_cycle, "vox_in_ready", VALUE_BITS'(vox_in_ready), VALUE_BITS'(reference_vox_in_ready));
      differs |= compare("core", core_cycle, "sum_out_valid", VALUE_BITS'(sum_out_valid), VALUE_BITS'(reference_sum_out_valid));
      differs |= compare("core", core_cycle, "sum_out_data", VALUE_BITS'(sum_out_data), VALUE_BITS'(reference_sum_out_data));
      differs |= compare("core", core_cycle, "sum_out_last", VALUE_BITS'(sum_out_last), VALUE_BITS'(reference_sum_out_last));
      differs |= compare("core", core_cycle, "scan_out", VALUE_BITS'(scan_out), VALUE_BITS'(reference_scan_out));
      core_compared++;
      if (differs) begin
        core_differing++;
      end
    end
  end

  // ahb_hrdata holds the last read until the next one, so after a read of
  // ID it differs from 1.5's in every cycle up to the next read. Such a
  // cycle is counted apart when the two words are 1.6's and 1.5's ID with
  // the same metal revision and the other outputs agree.
  logic id_read;

  assign id_read = ahb_hrdata === {ID_HIGH, MINOR, reference_ahb_hrdata[3:0]}
                && reference_ahb_hrdata === {ID_HIGH, REFERENCE_MINOR, reference_ahb_hrdata[3:0]};

  // A STATUS word that differs in the mended bits alone, each of them 1 on
  // the top and 0 on 1.5, with no X on either side. Both words must still be
  // the ones of the cycle after the read, so that a word loaded since on one
  // side counts as a difference.
  longint captured_reads = 0;
  logic [31:0] status_word;
  logic [31:0] reference_status_word;

  always @(negedge clk_fabric) begin
    bit differs;
    bit status_mended;
    if (reads != captured_reads) begin
      captured_reads = reads;
      status_word = ahb_hrdata;
      reference_status_word = reference_ahb_hrdata;
    end
    status_mended = status_held
                 && ahb_hrdata === status_word && reference_ahb_hrdata === reference_status_word
                 && !$isunknown(ahb_hrdata) && !$isunknown(reference_ahb_hrdata)
                 && ahb_hrdata !== reference_ahb_hrdata
                 && ((ahb_hrdata ^ reference_ahb_hrdata) & ~MENDED_BITS) == '0
                 && (reference_ahb_hrdata & ~ahb_hrdata) == '0;
    if (fabric_comparing) begin
      differs = 1'b0;
      differs |= compare("fabric", fabric_cycle, "ahb_hreadyout", VALUE_BITS'(ahb_hreadyout), VALUE_BITS'(reference_ahb_hreadyout));
      differs |= compare("fabric", fabric_cycle, "ahb_hresp", VALUE_BITS'(ahb_hresp), VALUE_BITS'(reference_ahb_hresp));
      if (!id_read && !status_mended) begin
        differs |= compare("fabric", fabric_cycle, "ahb_hrdata", VALUE_BITS'(ahb_hrdata), VALUE_BITS'(reference_ahb_hrdata));
      end
      fabric_compared++;
      if (differs) begin
        fabric_differing++;
      end
      else if (id_read) begin
        id_cycles++;
      end
      else if (status_mended) begin
        status_cycles++;
        if (reported["status"] < REPORTED) begin
          reported["status"]++;
          $display("mended: fabric cycle %0d, STATUS: top %0h, 1.5 %0h", fabric_cycle, ahb_hrdata, reference_ahb_hrdata);
        end
      end
    end
  end

  final $display("top diff: %0d core cycles compared, %0d differing, %0d words; %0d fabric cycles compared, %0d differing, %0d holding the ID, %0d holding a mended STATUS",
                 core_compared, core_differing, words, fabric_compared, fabric_differing, id_cycles, status_cycles);

endmodule

bind fp_top top_shadow u_shadow (.*);
