// Configuration clock, core_clk divided by two through a clock gate. A toggle register without
// reset drives the gate's enable, so cfg_clk runs through every reset. When a common reset of
// both domains ends, we clear the toggle for one cycle, which gives cfg_clk a fixed phase, and
// hold the configuration domain in reset until that cycle has passed.
module clock_divider (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic cfg_async_rst_n
);

  logic both_rst_n;
  logic both_sync_n;
  logic phase_set_n;
  logic toggle;
  logic toggle_next;

  // Common reset
  assign both_rst_n = core_rst_n | cfg_rst_n;

  reset_sync u_both_sync (
    .clk         (core_clk),
    .async_rst_n (both_rst_n),
    .sync_rst_n  (both_sync_n)
  );

  always_ff @(posedge core_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      phase_set_n <= 1'b0;
    end else begin
      phase_set_n <= both_sync_n;
    end
  end

  // Toggle and phase
  assign toggle_next = !toggle && !(both_sync_n && !phase_set_n);

  always_ff @(posedge core_clk) begin
    toggle <= toggle_next;
    cfg_phase <= toggle_next;
  end

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (toggle),
    .test_enable (test_mode),
    .gated_clk   (cfg_clk)
  );

  assign cfg_async_rst_n = cfg_rst_n & phase_set_n;

endmodule
