// Feed link registers of the stream unit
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
  output logic [TILES-1:0]       feed_weight,
  output logic                   busy
);

  logic [255:0] weight_beat_data;
  logic [31:0]  weight_data;

  logic [TILES-1:0][31:0] link_data;
  logic [TILES-1:0]       link_valid;
  logic [TILES-1:0]       link_start;
  logic [TILES-1:0]       link_weight;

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

    // Link words
    // The input buffer and the admission logic sit far from the feed pins. We build each word in a
    // link register beside them and copy it unchanged into the feed register by the pins.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_valid[g] <= 1'b0;
      end else begin
        link_valid[g] <= tag_load | pixel_load | ((weight_header_load | weight_data_load) & weight_here);
      end
    end

    always_ff @(posedge clk) begin
      if (tag_load) begin
        link_data[g] <= tag;
        link_start[g] <= 1'b1;
        link_weight[g] <= 1'b0;
      end else if (pixel_load) begin
        link_data[g] <= pixel_zero ? 32'd0 : pixel_data;
        link_start[g] <= 1'b0;
        link_weight[g] <= 1'b0;
      end else if (weight_header_load && weight_here) begin
        link_data[g] <= weight_header;
        link_start[g] <= 1'b1;
        link_weight[g] <= 1'b1;
      end else if (weight_data_load && weight_here) begin
        link_data[g] <= weight_data;
        link_start[g] <= 1'b0;
        link_weight[g] <= 1'b1;
      end
    end

    // Feed registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        feed_valid[g] <= 1'b0;
      end else begin
        feed_valid[g] <= link_valid[g];
      end
    end

    always_ff @(posedge clk) begin
      feed_data[g] <= link_data[g];
      feed_start[g] <= link_start[g];
      feed_weight[g] <= link_weight[g];
    end
  end

  assign busy = (link_valid != '0) || (feed_valid != '0);

  // The checks start after the first reset of the minimum length, 16 cycles. A random start state
  // can hold rst_n low for a few cycles while other partitions are still in a random state.
  logic [3:0] reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd15) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (3'(tag_load) + 3'(pixel_load) + 3'(weight_header_load) + 3'(weight_data_load) <= 3'd1)
        else $error("two kinds of feed word in one cycle");
    end
  end

endmodule
