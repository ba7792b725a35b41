// Four-state reset from an all-unknown start, with the top's control outputs held to known values
`timescale 1ns / 1ps

module xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int RELEASE_GAP = 5;
  localparam realtime HIGH_TIME = 0.370ns;
  localparam realtime LOW_TIME = 0.371ns;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Idle inputs
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire          m_axis_tlast;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire          cfg_phase;
  wire          irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  shuffle_engine dut (.*);

  // Control outputs, every output but the data buses
  localparam int CONTROLS = 12;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp",
    "cfg_phase", "irq"
  };

  function automatic logic [CONTROLS-1:0] unknown_controls();
    logic [CONTROLS-1:0] unknown;
    unknown[0] = $isunknown(s_axis_tready);
    unknown[1] = $isunknown(m_axis_tvalid);
    unknown[2] = $isunknown(m_axis_tlast);
    unknown[3] = $isunknown(s_axil_awready);
    unknown[4] = $isunknown(s_axil_wready);
    unknown[5] = $isunknown(s_axil_bvalid);
    unknown[6] = $isunknown(s_axil_bresp);
    unknown[7] = $isunknown(s_axil_arready);
    unknown[8] = $isunknown(s_axil_rvalid);
    unknown[9] = $isunknown(s_axil_rresp);
    unknown[10] = $isunknown(cfg_phase);
    unknown[11] = $isunknown(irq);
    return unknown;
  endfunction

  always begin
    #LOW_TIME core_clk = 1'b1;
    #HIGH_TIME core_clk = 1'b0;
  end

  string release_order;
  string run_name;
  int    edges = 0;
  int    released_edge = -1;
  int    core_released_edge = -1;
  int    checked_edges = 0;
  int    ready_edge = -1;
  int    unknown_count [CONTROLS];
  int    first_unknown [CONTROLS];

  always @(posedge core_clk) begin
    edges <= edges + 1;
  end

  // Check at each rising edge
  // We sample in the middle of the cycle before each rising edge, which is the value that edge takes.
  always @(negedge core_clk) begin
    logic [CONTROLS-1:0] unknown;
    if (released_edge >= 0 && edges + 1 - released_edge >= SETTLE_CYCLES) begin
      unknown = unknown_controls();
      checked_edges++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i]) begin
          if (unknown_count[i] == 0) begin
            first_unknown[i] = edges + 1 - released_edge;
          end
          unknown_count[i]++;
        end
      end
    end
    if (core_released_edge >= 0 && ready_edge < 0 && s_axis_tready === 1'b1) begin
      ready_edge = edges + 1 - core_released_edge;
    end
  end

  // Release the resets after the minimum length, one of them later where the order asks
  task automatic wait_edges(int count);
    repeat (count) @(negedge core_clk);
  endtask

  initial begin
    int faults;
    bit ready_value;
    faults = 0;
    if (!$value$plusargs("release=%s", release_order)) begin
      $fatal(1, "xprop: no +release given");
    end
    ready_value = !$test$plusargs("ready_low");
    run_name = ready_value ? release_order : {release_order, ", readies low"};
    m_axis_tready = ready_value;
    s_axil_bready = ready_value;
    s_axil_rready = ready_value;
    foreach (unknown_count[i]) begin
      unknown_count[i] = 0;
    end

    wait_edges(RESET_CYCLES);
    case (release_order)
      "together": begin
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        core_released_edge = edges;
      end
      "core_first": begin
        core_rst_n = 1'b1;
        core_released_edge = edges;
        wait_edges(RELEASE_GAP);
        cfg_rst_n = 1'b1;
      end
      "cfg_first": begin
        cfg_rst_n = 1'b1;
        wait_edges(RELEASE_GAP);
        core_rst_n = 1'b1;
        core_released_edge = edges;
      end
      default: $fatal(1, "xprop: unknown release order %s", release_order);
    endcase
    released_edge = edges;
    wait_edges(RUN_CYCLES);

    // Verdict, one line per unknown output
    foreach (unknown_count[i]) begin
      if (unknown_count[i] > 0) begin
        $display("xprop %s: %s is unknown at %0d of %0d edges, first at edge %0d after release",
                 run_name, CONTROL_NAMES[i], unknown_count[i], checked_edges, first_unknown[i]);
        faults++;
      end
    end
    if (checked_edges < RUN_CYCLES - SETTLE_CYCLES) begin
      $display("xprop %s: only %0d edges checked", run_name, checked_edges);
      faults++;
    end
    if (faults > 0) begin
      $error("xprop %s: %0d faults", run_name, faults);
    end else begin
      $display("xprop %s: pass, %0d edges checked from edge %0d after release, s_axis_tready high at edge %0d after core_rst_n",
               run_name, checked_edges, SETTLE_CYCLES, ready_edge);
    end
    $finish;
  end

endmodule
