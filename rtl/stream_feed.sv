// Feed link output registers of the stream unit
module stream_feed
  import engine_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1023:0]         head_data,

  input  logic                  tag_load,
  input  logic [31:0]           tag,
  input  logic                  pixel_load,
  input  logic                  pixel_zero,
  input  logic [1:0]            pixel_word,
  input  logic                  weight_header_load,
  input  logic                  weight_data_load,
  input  logic [1:0]            weight_tile,
  input  logic [31:0]           weight_header,
  input  logic [1:0]            weight_beat,
  input  logic [2:0]            weight_word,

  output logic [TILES-1:0][31:0] feed_data,
  output logic [TILES-1:0]       feed_valid,
  output logic [TILES-1:0]       feed_start,
  output logic [TILES-1:0]       feed_weight
);

  logic [255:0] weight_beat_data;
  logic [31:0]  weight_data;

  assign weight_beat_data = head_data[256 * weight_beat +: 256];
  assign weight_data = weight_beat_data[32 * weight_word +: 32];

  for (genvar g = 0; g < TILES; g++) begin : g_link
    localparam int BRANCH_BASE = 256 * (2 + g / 2) + 128 * (g % 2);

    logic [127:0] branch_bytes;
    logic [31:0]  pixel_data;
    logic         weight_here;

    // Tile g takes branch channels 16g to 16g+15
    assign branch_bytes = head_data[BRANCH_BASE +: 128];
    assign pixel_data = branch_bytes[32 * pixel_word +: 32];
    assign weight_here = weight_tile == 2'(g);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        feed_valid[g] <= 1'b0;
      end else begin
        feed_valid[g] <= tag_load | pixel_load | ((weight_header_load | weight_data_load) & weight_here);
      end
    end

    always_ff @(posedge clk) begin
      if (tag_load) begin
        feed_data[g] <= tag;
        feed_start[g] <= 1'b1;
        feed_weight[g] <= 1'b0;
      end else if (pixel_load) begin
        feed_data[g] <= pixel_zero ? 32'd0 : pixel_data;
        feed_start[g] <= 1'b0;
        feed_weight[g] <= 1'b0;
      end else if (weight_header_load && weight_here) begin
        feed_data[g] <= weight_header;
        feed_start[g] <= 1'b1;
        feed_weight[g] <= 1'b1;
      end else if (weight_data_load && weight_here) begin
        feed_data[g] <= weight_data;
        feed_start[g] <= 1'b0;
        feed_weight[g] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (3'(tag_load) + 3'(pixel_load) + 3'(weight_header_load) + 3'(weight_data_load) <= 3'd1)
        else $error("two kinds of feed word in one cycle");
    end
  end

endmodule
