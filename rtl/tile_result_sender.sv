// Result link sender: four words of second-stage outputs per released pixel
module tile_result_sender
  import engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [127:0] pointwise_result,
  output logic [31:0]  result_data,
  output logic         result_valid,
  output logic         result_start
);

  logic       sending;
  logic [1:0] word;
  logic [1:0] select;

  assign select = load ? 2'd0 : word;

  // Word sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      word <= 2'd0;
      result_valid <= 1'b0;
      result_start <= 1'b0;
    end else begin
      result_valid <= load || sending;
      result_start <= load;
      if (load) begin
        sending <= 1'b1;
        word <= 2'd1;
      end else if (sending) begin
        sending <= word != 2'(RESULT_WORDS - 1);
        word <= word + 2'd1;
      end
    end
  end

  // Output word
  always_ff @(posedge clk) begin
    if (load || sending) begin
      result_data <= pointwise_result[32*select +: 32];
    end
  end

endmodule
