// Feed link receiver: slot tags, pixel bytes and weight words
module tile_feed_receiver
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  feed_data,
  input  logic         feed_valid,
  input  logic         feed_start,
  input  logic         feed_weight,
  output logic         tag_valid,
  output logic [7:0]   tag_width,
  output logic [2:0]   tag_unit,
  output logic         tag_left_edge,
  output logic         tag_right_edge,
  output logic         tag_first_row,
  output logic         tag_pad,
  output logic [7:0]   tag_column,
  output logic         pixel_load,
  output logic [127:0] pixel,
  output logic         write_request,
  output logic [1:0]   write_memory,
  output logic [5:0]   write_address,
  output logic [255:0] write_data
);

  logic [31:0]    port_data;
  logic           port_valid;
  logic           port_start;
  logic           port_weight;
  logic           data_valid;
  logic [3:0]     word_count;
  logic           weight_load;
  logic [223:0]   assembly;

  // The zero bits of the tag and of the weight header are not read
  /* verilator lint_off UNUSEDSIGNAL */
  strip_tag_t     tag;
  weight_header_t header;
  /* verilator lint_on UNUSEDSIGNAL */

  // Port registers, without reset so that nothing stands between pin and flop
  always_ff @(posedge clk) begin
    port_data <= feed_data;
    port_valid <= feed_valid;
    port_start <= feed_start;
    port_weight <= feed_weight;
  end

  assign tag_valid = port_valid && port_start && !port_weight;
  assign data_valid = port_valid && !port_start;
  assign tag = port_data;
  assign header = port_data;

  // Tag fields, valid with tag_valid
  assign tag_width = tag.width;
  assign tag_unit = tag.unit;
  assign tag_left_edge = tag.left_edge;
  assign tag_right_edge = tag.right_edge;
  assign tag_first_row = tag.first_row;
  assign tag_pad = tag.pad;
  assign tag_column = tag.column;

  // Word count after the start word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 4'd0;
    end else if (port_valid && port_start) begin
      word_count <= 4'd1;
    end else if (data_valid && word_count != 4'd0 && word_count != 4'(WEIGHT_WORDS)) begin
      word_count <= word_count + 4'd1;
    end
  end

  // Start word
  always_ff @(posedge clk) begin
    if (port_valid && port_start) begin
      weight_load <= port_weight;
    end
    if (port_valid && port_start && port_weight) begin
      write_memory <= header.memory;
      write_address <= {header.unit, header.word};
    end
  end

  // Data words, shifted in from the top
  always_ff @(posedge clk) begin
    if (data_valid) begin
      assembly <= {port_data, assembly[223:32]};
    end
  end

  // Pixel on its last word
  assign pixel_load = data_valid && !weight_load && word_count == 4'(SLOT_WORDS - 1);
  assign pixel = {port_data, assembly[223:128]};

  // Weight word on its last word
  assign write_request = data_valid && weight_load && word_count == 4'(WEIGHT_WORDS - 1);
  assign write_data = {port_data, assembly};

endmodule
