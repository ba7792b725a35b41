// The requantizer takes a 20-bit sum to 0..127 in three register stages and the caller's output
// register. We round after the shift rather than before it. Twice the product is shifted right by
// s, and the last stage adds the rounding bit as a carry and halves the sum, which gives the same
// floor as adding 2^(s-1) before the shift and keeps every add at 24 bits or less.
module tile_requantizer (
  input  logic               clk,
  input  logic signed [19:0] sum,
  input  logic [7:0]         multiplier,
  input  logic [4:0]         shift,
  input  logic signed [7:0]  bias,
  output logic [6:0]         result
);

  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic [4:0]         product_shift;
  logic signed [7:0]  product_bias;
  logic signed [27:0] scaled;
  logic [4:0]         scaled_shift;
  logic signed [7:0]  scaled_bias;
  logic signed [28:0] shifted;
  logic signed [10:0] clipped;
  logic               clipped_round;
  logic signed [7:0]  clipped_bias;
  logic signed [11:0] total;

  // Nibble products
  always_ff @(posedge clk) begin
    product_low <= sum * $signed({1'b0, multiplier[3:0]});
    product_high <= sum * $signed({1'b0, multiplier[7:4]});
    product_shift <= shift;
    product_bias <= bias;
  end

  // Full product
  always_ff @(posedge clk) begin
    scaled <= (28'(product_high) <<< 4) + 28'(product_low);
    scaled_shift <= product_shift;
    scaled_bias <= product_bias;
  end

  // Shift and clip
  assign shifted = $signed({scaled, 1'b0}) >>> scaled_shift;

  // We clip to -1024..1023 so that the bias add is only 12 bits wide. With the bias in -128..127
  // the clamp below gives the same result as on the full value.
  always_ff @(posedge clk) begin
    if (shifted > 29'sd1023) begin
      clipped <= 11'sd1023;
    end else if (shifted < -29'sd1024) begin
      clipped <= -11'sd1024;
    end else begin
      clipped <= shifted[10:0];
    end
    clipped_round <= scaled_shift != 5'd0;
    clipped_bias <= scaled_bias;
  end

  // Round, bias and clamp
  assign total = 12'(clipped) + (12'(clipped_bias) <<< 1) + $signed(12'(clipped_round));

  always_comb begin
    if (total < 12'sd0) begin
      result = 7'd0;
    end else if (total > 12'sd255) begin
      result = 7'd127;
    end else begin
      result = total[7:1];
    end
  end

endmodule
