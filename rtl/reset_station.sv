// Register stages that carry a synchronous reset to a partition
module reset_station #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic in_rst_n,
  output logic out_rst_n
);

  logic [DEPTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= in_rst_n;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= stage[i - 1];
    end
  end

  assign out_rst_n = stage[DEPTH - 1];

endmodule
