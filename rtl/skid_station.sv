// Register slice with a skid register, for a stream port. Every output, in_ready included, is a
// register, so out_ready only enables registers and picks their next state. A beat taken while
// the output register is held waits in the skid register, which in_ready then keeps closed. The
// skid register fills only behind a valid output, so out_valid alone tells whether a beat waits.
module skid_station #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             take;

  assign accept = in_valid && in_ready;
  assign take = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (take) begin
      out_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      skid_valid <= skid_valid || accept;
      in_ready <= !(skid_valid || accept);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
