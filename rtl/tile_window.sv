// Depthwise window: three columns of the top, middle and bottom rows
module tile_window (
  input  logic                   clk,
  input  logic                   shift,
  input  logic [127:0]           top,
  input  logic [127:0]           middle,
  input  logic [127:0]           bottom,
  input  logic                   zero_top,
  input  logic                   zero_middle,
  input  logic                   zero_bottom,
  output logic [2:0][2:0][127:0] window
);

  always_ff @(posedge clk) begin
    if (shift) begin
      window[0] <= window[1];
      window[1] <= window[2];
      window[2][0] <= zero_top ? '0 : top;
      window[2][1] <= zero_middle ? '0 : middle;
      window[2][2] <= zero_bottom ? '0 : bottom;
    end
  end

endmodule
