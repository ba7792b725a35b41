// Handshake, reset and phase rules at the ports of the shuffle engine
module port_checker (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         cfg_rst_n,
  input logic         armed,

  input logic         s_axis_tvalid,
  input logic         s_axis_tready,
  input logic [255:0] m_axis_tdata,
  input logic         m_axis_tvalid,
  input logic         m_axis_tready,
  input logic         m_axis_tlast,

  input logic         s_axil_awvalid,
  input logic         s_axil_awready,
  input logic         s_axil_wvalid,
  input logic         s_axil_wready,
  input logic [1:0]   s_axil_bresp,
  input logic         s_axil_bvalid,
  input logic         s_axil_bready,
  input logic         s_axil_arvalid,
  input logic         s_axil_arready,
  input logic [31:0]  s_axil_rdata,
  input logic [1:0]   s_axil_rresp,
  input logic         s_axil_rvalid,
  input logic         s_axil_rready,
  input logic         cfg_phase,
  input logic         irq
);

  // Reset limits, in clock edges
  localparam int STREAM_READY_EDGES = 17;
  localparam int PHASE_WINDOW = 12;
  localparam int IRQ_CLEAR_EDGES = 1;

  longint unsigned cycle = 0;
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;
  int edges_since_core_release = 0;
  bit waiting_for_stream_ready = 0;
  bit common_reset = 0;
  int phase_window = 0;
  bit phase_pair_used = 0;
  bit phase_known = 0;
  logic previous_phase = 1'b0;
  logic earlier_phase = 1'b0;

  // Samples before each core edge
  logic         seen_m_valid = 1'b0;
  logic         seen_m_ready = 1'b0;
  logic [255:0] seen_m_data = '0;
  logic         seen_m_last = 1'b0;
  logic         seen_phase = 1'b0;
  logic         seen_bvalid = 1'b0;
  logic         seen_bready = 1'b0;
  logic [1:0]   seen_bresp = '0;
  logic         seen_rvalid = 1'b0;
  logic         seen_rready = 1'b0;
  logic [31:0]  seen_rdata = '0;
  logic [1:0]   seen_rresp = '0;
  bit           core_reset_since = 0;
  bit           cfg_reset_since = 0;

  task automatic violation(input string message);
    $display("port checker: %s at core cycle %0d", message, cycle);
    $display("BENCH FAIL port rule: %s at core cycle %0d", message, cycle);
    $error("port rule: %s", message);
    $finish;
  endtask

  // A common reset clears the toggle for one cycle, so cfg_phase may then stay low for two.
  always @(negedge core_rst_n or negedge cfg_rst_n) begin
    if (!core_rst_n && !cfg_rst_n) begin
      common_reset = 1;
    end
  end

  always @(posedge core_rst_n or posedge cfg_rst_n) begin
    if (common_reset) begin
      common_reset = 0;
      phase_window = PHASE_WINDOW;
      phase_pair_used = 0;
    end
  end

  always @(posedge core_rst_n) begin
    waiting_for_stream_ready = 1;
    edges_since_core_release = 0;
  end

  always @(negedge core_clk) begin
    cycle = cycle + 1;

    // Stream ports closed in reset
    if (core_reset_edges >= 1) begin
      if (s_axis_tready !== 1'b0) begin
        violation("s_axis_tready is not low in core reset");
      end
      if (m_axis_tvalid !== 1'b0) begin
        violation("m_axis_tvalid is not low in core reset");
      end
    end

    // Ready after release
    if (core_rst_n && waiting_for_stream_ready) begin
      if (s_axis_tready === 1'b1) begin
        waiting_for_stream_ready = 0;
      end else if (edges_since_core_release > STREAM_READY_EDGES) begin
        violation($sformatf("s_axis_tready still low %0d core edges after core reset release", edges_since_core_release));
      end
      edges_since_core_release = edges_since_core_release + 1;
    end

    // Held output beat
    if (armed && core_rst_n && !core_reset_since && seen_m_valid === 1'b1 && seen_m_ready === 1'b0) begin
      if (m_axis_tvalid !== 1'b1) begin
        violation("m_axis_tvalid withdrawn before the beat was taken");
      end else if (m_axis_tdata !== seen_m_data || m_axis_tlast !== seen_m_last) begin
        violation("m_axis_tdata or m_axis_tlast changed while m_axis_tvalid was high and m_axis_tready low");
      end
    end

    // Known outputs
    if (armed && core_rst_n) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
        violation("s_axis_tready or m_axis_tvalid unknown");
      end
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast})) begin
        violation("m_axis_tdata or m_axis_tlast unknown while m_axis_tvalid is high");
      end
    end
    if (armed && cfg_rst_n && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq})) begin
      violation("control port ready, valid or irq unknown");
    end

    // cfg_phase toggling
    if (armed) begin
      if (cfg_phase !== 1'b0 && cfg_phase !== 1'b1) begin
        violation("cfg_phase unknown");
      end
      if (phase_known) begin
        if (cfg_phase && previous_phase) begin
          violation("cfg_phase high in two core cycles in a row");
        end
        if (!cfg_phase && !previous_phase) begin
          if (phase_window == 0 || phase_pair_used || !earlier_phase) begin
            violation("cfg_phase low in two core cycles in a row outside a common reset release");
          end
          phase_pair_used = 1;
        end
      end
      earlier_phase = previous_phase;
      previous_phase = cfg_phase;
      phase_known = 1;
    end
    if (phase_window > 0) begin
      phase_window = phase_window - 1;
    end

    seen_m_valid = m_axis_tvalid;
    seen_m_ready = m_axis_tready;
    seen_m_data = m_axis_tdata;
    seen_m_last = m_axis_tlast;
    core_reset_since = !core_rst_n;
  end

  // Control port samples
  logic         pre_awready = 1'b0;
  logic         pre_wready = 1'b0;
  logic         pre_arready = 1'b0;
  logic         pre_bvalid = 1'b0;
  logic         pre_bready = 1'b0;
  logic [1:0]   pre_bresp = '0;
  logic         pre_rvalid = 1'b0;
  logic         pre_rready = 1'b0;
  logic [31:0]  pre_rdata = '0;
  logic [1:0]   pre_rresp = '0;
  logic         pre_irq = 1'b0;

  always @(negedge core_clk) begin
    seen_phase = cfg_phase;
    pre_awready = s_axil_awready;
    pre_wready = s_axil_wready;
    pre_arready = s_axil_arready;
    pre_bvalid = s_axil_bvalid;
    pre_bready = s_axil_bready;
    pre_bresp = s_axil_bresp;
    pre_rvalid = s_axil_rvalid;
    pre_rready = s_axil_rready;
    pre_rdata = s_axil_rdata;
    pre_rresp = s_axil_rresp;
    pre_irq = irq;
  end

  // Reset counts, control port
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
    if (!cfg_rst_n && seen_phase === 1'b1) begin
      cfg_reset_edges = cfg_reset_edges + 1;
    end else if (cfg_rst_n) begin
      cfg_reset_edges = 0;
    end
    if (!cfg_rst_n) begin
      cfg_reset_since = 1;
    end
    if (seen_phase === 1'b1) begin
      if (cfg_reset_edges >= 2) begin
        if ({pre_awready, pre_wready, pre_arready, pre_bvalid, pre_rvalid} !== 5'b0) begin
          violation("control port ready or valid not low in configuration reset");
        end
      end
      if (cfg_reset_edges > IRQ_CLEAR_EDGES && pre_irq !== 1'b0) begin
        violation($sformatf("irq not low %0d cfg_clk edges into configuration reset", cfg_reset_edges - 1));
      end
      if (armed && cfg_rst_n && !cfg_reset_since) begin
        if (pre_awready !== pre_wready) begin
          violation("s_axil_awready and s_axil_wready differ");
        end
        if (seen_bvalid === 1'b1 && seen_bready === 1'b0 && (pre_bvalid !== 1'b1 || pre_bresp !== seen_bresp)) begin
          violation("write response changed or withdrawn before it was taken");
        end
        if (seen_rvalid === 1'b1 && seen_rready === 1'b0
            && (pre_rvalid !== 1'b1 || pre_rdata !== seen_rdata || pre_rresp !== seen_rresp)) begin
          violation("read data changed or withdrawn before it was taken");
        end
      end
      seen_bvalid = pre_bvalid;
      seen_bready = pre_bready;
      seen_bresp = pre_bresp;
      seen_rvalid = pre_rvalid;
      seen_rready = pre_rready;
      seen_rdata = pre_rdata;
      seen_rresp = pre_rresp;
      cfg_reset_since = !cfg_rst_n;
    end
  end

endmodule
