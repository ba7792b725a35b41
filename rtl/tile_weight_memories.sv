// Weight memories of the tile: first pointwise, depthwise and second pointwise
module tile_weight_memories
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic         write_request,
  input  logic [1:0]   write_memory,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data,
  output logic [255:0] pointwise1_word,
  output logic [255:0] depthwise_word,
  output logic [255:0] pointwise2_word
);

  localparam int MEMORIES = 3;

  logic [255:0] read_word [MEMORIES];

  // A write takes the port from the read in its cycle
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    logic         write;
    logic [255:0] read_data;

    assign write = write_request && write_memory == 2'(memory);

    sram_64x256 u_sram (
      .clk        (clk),
      .enable     (read_enable || write),
      .write      (write),
      .address    (write ? write_address : read_address),
      .write_data (write_data),
      .read_data  (read_data)
    );

    always_ff @(posedge clk) begin
      read_word[memory] <= read_data;
    end
  end

  assign pointwise1_word = read_word[MEMORY_POINTWISE1];
  assign depthwise_word = read_word[MEMORY_DEPTHWISE];
  assign pointwise2_word = read_word[MEMORY_POINTWISE2];

endmodule
