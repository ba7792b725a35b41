// Bypass delay of the stream unit. The bypass half of every pixel that produces an output waits
// here in admission order, in four channel banks of two macros, and the output side reads it back
// one bank per output beat. Writes come only in the second cycle of a slot, and the output side
// issues no read in that cycle, so the single-port macros never see both at once.
module stream_bypass #(
  parameter int OCCUPANCY_LIMIT = 268
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_request,
  input  logic [511:0] write_data,

  input  logic         read_enable,
  input  logic [1:0]   read_bank,
  output logic [127:0] read_data
);

  logic         write_pending;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic [127:0] macro_data [4][2];
  logic [8:0]   occupancy;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_pointer <= 9'd0;
      read_pointer <= 9'd0;
    end else begin
      write_pending <= write_request;
      if (write_pending) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_enable && read_bank == 2'd3) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // Bank k holds input channels 16k to 16k+15, pixel address bit 8 picks the macro
  for (genvar k = 0; k < 4; k++) begin : g_bank
    for (genvar m = 0; m < 2; m++) begin : g_macro
      logic enable;

      assign enable = (write_pending && write_pointer[8] == 1'(m))
                   || (read_enable && read_bank == 2'(k) && read_pointer[8] == 1'(m));

      sram_256x128 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write_pending),
        .address    (write_pending ? write_pointer[7:0] : read_pointer[7:0]),
        .write_data (write_data[128 * k +: 128]),
        .read_data  (macro_data[k][m])
      );
    end
  end

  // Read data select
  // Each 32-bit slice of the read data has its own one-hot copy of the bank and macro select,
  // since a single select would fan out over all 1024 macro outputs.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [3:0][1:0] select;

    always_ff @(posedge clk) begin
      if (read_enable) begin
        for (int k = 0; k < 4; k++) begin
          for (int m = 0; m < 2; m++) begin
            select[k][m] <= read_bank == 2'(k) && read_pointer[8] == 1'(m);
          end
        end
      end
    end

    always_comb begin
      read_data[32 * slice +: 32] = '0;
      for (int k = 0; k < 4; k++) begin
        for (int m = 0; m < 2; m++) begin
          read_data[32 * slice +: 32] |= macro_data[k][m][32 * slice +: 32] & {32{select[k][m]}};
        end
      end
    end
  end

  // Occupancy checks
  assign occupancy = write_pointer - read_pointer;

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
      assert (occupancy <= 9'(OCCUPANCY_LIMIT))
        else $error("bypass delay holds %0d pixels", occupancy);
      assert (!(read_enable && read_bank == 2'd0 && occupancy == 9'd0))
        else $error("bypass delay read while empty");
      assert (!(read_enable && write_pending))
        else $error("bypass delay read and written in one cycle");
      assert (!write_pending || write_data == $past(write_data))
        else $error("bypass write data changed in the cycle before its write");
    end
  end

endmodule
