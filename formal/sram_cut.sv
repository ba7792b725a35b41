// Line-buffer memory cut out of the proofs
// The model leaves its read data to an undriven cut_* signal, which the proof script turns into an
// input that the gold and gate designs share. Its used_* signals carry the pins, or the part of
// them that a real memory reads, and become outputs that the miter compares. Equal used_* signals
// in every cycle give the real memory the same history in both designs, and so the same read
// data, which is what sharing the cut_* input stands for.

// The memory ignores address and data while it is not enabled, and the data while it reads.
module sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  (* keep *) logic [127:0] cut_read_data;
  (* keep *) logic         used_enable;
  (* keep *) logic         used_write;
  (* keep *) logic [7:0]   used_address;
  (* keep *) logic [127:0] used_data;

  assign read_data = cut_read_data;
  assign used_enable = enable;
  assign used_write = enable && write;
  assign used_address = enable ? address : '0;
  assign used_data = (enable && write) ? write_data : '0;

endmodule
