// Requantization of one channel to 0..127
module tile_requantizer (
  input  logic               clk,
  input  logic signed [19:0] sum,
  input  logic [7:0]         multiplier,
  input  logic [4:0]         shift,
  input  logic signed [7:0]  bias,
  output logic [6:0]         result
);

  logic [31:0]        rounding;
  logic signed [31:0] scaled;
  logic [4:0]         scaled_shift;
  logic signed [7:0]  scaled_bias;
  logic signed [31:0] shifted;
  logic signed [9:0]  clipped;
  logic signed [7:0]  clipped_bias;
  logic signed [10:0] total;

  // Scale and round
  assign rounding = (32'd1 << shift) >> 1;

  always_ff @(posedge clk) begin
    scaled <= sum * $signed({1'b0, multiplier}) + $signed(rounding);
    scaled_shift <= shift;
    scaled_bias <= bias;
  end

  // Shift and clip
  assign shifted = scaled >>> scaled_shift;

  // We clip to -256..255 here so that the bias add is only 11 bits wide. With the bias in
  // -128..127 the clamp below gives the same result as on the full value.
  always_ff @(posedge clk) begin
    if (shifted > 32'sd255) begin
      clipped <= 10'sd255;
    end else if (shifted < -32'sd256) begin
      clipped <= -10'sd256;
    end else begin
      clipped <= shifted[9:0];
    end
    clipped_bias <= scaled_bias;
  end

  // Bias and clamp
  assign total = 11'(clipped) + 11'(clipped_bias);

  always_comb begin
    if (total < 11'sd0) begin
      result = 7'd0;
    end else if (total > 11'sd127) begin
      result = 7'd127;
    end else begin
      result = total[6:0];
    end
  end

endmodule
