// Reset release and port gate of one clock domain. The synchronizer output is copied by a plain
// register that opens and closes the domain's ports, so the ports close at the first edge after
// the reset is asserted. The domain's own synchronous reset follows the gate by one more cycle.
module reset_control (
  input  logic clk,
  input  logic async_rst_n,
  output logic port_open,
  output logic domain_rst_n
);

  logic sync_rst_n;

  reset_sync u_sync (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    port_open <= sync_rst_n;
    domain_rst_n <= port_open;
  end

endmodule
