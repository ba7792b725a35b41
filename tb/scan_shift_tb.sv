// Scan shift of a pseudo-random pattern through every chain of one netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam realtime SHIFT_PERIOD = 10ns;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic pattern [CHAINS][$];
  logic response [CHAINS][$];
  int   cycles;

  `SCAN_TOP dut (
    .core_clk  (core_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  function automatic string bits(ref logic stream [$]);
    string text = "";
    foreach (stream[n]) begin
      text = {text, stream[n] === 1'b1 ? "1" : stream[n] === 1'b0 ? "0" : stream[n] === 1'bz ? "z" : "x"};
    end
    return text;
  endfunction

  // Shift
  // We sample scan_out at the end of the low phase, so it shows the chain before the edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: no +cycles given");
    end
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = 1'($urandom_range(1));
      end
      #(SHIFT_PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c].push_back(scan_in[c]);
        response[c].push_back(scan_out[c]);
      end
      core_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b0;
    end

    // Streams for the chain check
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_in[%0d] %s", c, bits(pattern[c]));
      $display("scan_out[%0d] %s", c, bits(response[c]));
    end
    $display("scan shift: %0d cycles", cycles);
    $finish;
  end

endmodule
