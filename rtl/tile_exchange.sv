// Exchange port registers of the tile
module tile_exchange (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [127:0] pointwise_result,
  output logic [127:0] exchange_out_data,
  output logic         exchange_out_valid,
  input  logic [127:0] exchange_in_data,
  input  logic         exchange_in_valid,
  output logic [127:0] arrival_data,
  output logic         arrival_valid
);

  // Outgoing slices
  always_ff @(posedge clk) begin
    if (load) begin
      exchange_out_data <= pointwise_result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exchange_out_valid <= 1'b0;
    end else begin
      exchange_out_valid <= load;
    end
  end

  // We register the incoming word and valid straight from the pins, with no reset, so that no
  // gate stands before the flops. The line buffers that the valid steers are held in reset.
  always_ff @(posedge clk) begin
    arrival_data <= exchange_in_data;
    arrival_valid <= exchange_in_valid;
  end

endmodule
