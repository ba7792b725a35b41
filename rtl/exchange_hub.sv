// Exchange station between the tiles. We register every tile's first-stage results once and hand
// tile k the bytes of slice k from all tiles: byte 4t+g of its input is byte t of tile g's slice k.
// The tiles run in step, so one valid serves all four inputs.
module exchange_hub
  import engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [TILES-1:0][127:0] out_data,
  input  logic [TILES-1:0]        out_valid,
  output logic [TILES-1:0][127:0] in_data,
  output logic                    in_valid
);

  logic [TILES-1:0][127:0] held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= &out_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_data <= out_data;
  end

  for (genvar k = 0; k < TILES; k++) begin : g_target
    for (genvar t = 0; t < 4; t++) begin : g_byte
      for (genvar g = 0; g < TILES; g++) begin : g_source
        assign in_data[k][8 * (4 * t + g) +: 8] = held_data[g][32 * k + 8 * t +: 8];
      end
    end
  end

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
      assert (out_valid == '0 || out_valid == '1)
        else $error("exchange valids out of step: %b", out_valid);
    end
  end

endmodule
