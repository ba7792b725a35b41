// Top level of the shuffle engine. The stream unit and four compute tiles are hardened
// partitions joined by one register station on every link; around them we keep the clock
// divider for cfg_clk, the reset release and port gates of both domains, the register file, the
// stations that carry settings and status between the register file and the stream unit, and a
// station on the input stream's ports.
module shuffle_engine
  import engine_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_rst_n,

  // Input stream
  input  logic [255:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  // tuser[1] is reserved and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             s_axis_tuser,
  /* verilator lint_on UNUSEDSIGNAL */

  // Output stream
  output logic [255:0]           m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  // Control port
  input  logic [7:0]             s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [7:0]             s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic                   cfg_phase,
  output logic                   irq,

  // Test
  // The inputs of the top's own chains gain their loads when the chains are stitched.
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int RESET_STATION_DEPTH = 2;
  localparam int TOP_SCAN_BASE = TILES * TILE_CHAINS + STREAM_CHAINS;

  logic cfg_clk;
  logic cfg_async_rst_n;
  logic core_port_open;
  logic core_domain_rst_n;
  logic cfg_port_open;
  logic cfg_domain_rst_n;
  logic stream_rst_n;
  logic link_rst_n;
  logic [TILES-1:0] tile_rst_n;

  logic         station_s_axis_tvalid;
  logic [255:0] station_s_axis_tdata;
  logic         station_s_axis_tlast;
  logic         station_s_axis_weight;
  logic         stream_s_axis_tvalid;
  logic         stream_s_axis_tready;
  logic [255:0] stream_m_axis_tdata;
  logic         stream_m_axis_tvalid;
  logic         stream_m_axis_tready;
  logic         stream_m_axis_tlast;
  logic         station_m_axis_tvalid;
  logic         station_m_axis_tready;

  logic         regs_awvalid;
  logic         regs_wvalid;
  logic         regs_bready;
  logic         regs_arvalid;
  logic         regs_rready;
  logic         regs_awready;
  logic         regs_wready;
  logic         regs_bvalid;
  logic         regs_arready;
  logic         regs_rvalid;
  logic regs_irq;

  logic [7:0]   reg_width;
  logic         reg_left_edge;
  logic         reg_right_edge;
  logic [2:0]   reg_unit;
  logic [2:0]   reg_weight_unit;
  logic [7:0]   cfg_width;
  logic         cfg_left_edge;
  logic         cfg_right_edge;
  logic [2:0]   cfg_unit;
  logic [2:0]   cfg_weight_unit;

  logic         stream_busy;
  logic         stream_strip_open;
  logic         stream_weight_load;
  logic         output_strip_done;
  logic         stream_weight_done;
  logic         status_busy;
  logic         status_strip_open;
  logic         status_weight_load;
  logic         strip_done_event;
  logic         weight_done_event;

  logic [TILES-1:0][31:0]  stream_feed_data;
  logic [TILES-1:0]        stream_feed_valid;
  logic [TILES-1:0]        stream_feed_start;
  logic [TILES-1:0]        stream_feed_weight;
  logic [TILES-1:0][31:0]  tile_feed_data;
  logic [TILES-1:0]        tile_feed_valid;
  logic [TILES-1:0]        tile_feed_start;
  logic [TILES-1:0]        tile_feed_weight;
  logic [TILES-1:0][31:0]  tile_result_data;
  logic [TILES-1:0]        tile_result_valid;
  logic [TILES-1:0]        tile_result_start;
  logic [TILES-1:0][31:0]  stream_result_data;
  logic [TILES-1:0]        stream_result_valid;
  logic [TILES-1:0]        stream_result_start;
  logic [TILES-1:0][127:0] exchange_out_data;
  logic [TILES-1:0]        exchange_out_valid;
  logic [TILES-1:0][127:0] exchange_in_data;
  logic                    exchange_in_valid;

  // Clocks
  clock_divider u_divider (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .cfg_clk         (cfg_clk),
    .cfg_phase       (cfg_phase),
    .cfg_async_rst_n (cfg_async_rst_n)
  );

  // Resets and port gates
  reset_control u_core_reset (
    .clk          (core_clk),
    .async_rst_n  (core_rst_n),
    .port_open    (core_port_open),
    .domain_rst_n (core_domain_rst_n)
  );

  reset_control u_cfg_reset (
    .clk          (cfg_clk),
    .async_rst_n  (cfg_async_rst_n),
    .port_open    (cfg_port_open),
    .domain_rst_n (cfg_domain_rst_n)
  );

  reset_station #(
    .DEPTH (RESET_STATION_DEPTH)
  ) u_stream_reset (
    .clk       (core_clk),
    .in_rst_n  (core_domain_rst_n),
    .out_rst_n (stream_rst_n)
  );

  reset_station #(
    .DEPTH (RESET_STATION_DEPTH)
  ) u_link_reset (
    .clk       (core_clk),
    .in_rst_n  (core_domain_rst_n),
    .out_rst_n (link_rst_n)
  );

  for (genvar k = 0; k < TILES; k++) begin : g_tile_reset
    reset_station #(
      .DEPTH (RESET_STATION_DEPTH)
    ) u_station (
      .clk       (core_clk),
      .in_rst_n  (core_domain_rst_n),
      .out_rst_n (tile_rst_n[k])
    );
  end

  assign station_s_axis_tvalid = s_axis_tvalid & core_port_open;
  assign station_m_axis_tready = m_axis_tready & core_port_open;
  assign s_axis_tready = stream_s_axis_tready & core_port_open;
  assign m_axis_tvalid = station_m_axis_tvalid & core_port_open;

  assign regs_awvalid = s_axil_awvalid & cfg_port_open;
  assign regs_wvalid = s_axil_wvalid & cfg_port_open;
  assign regs_bready = s_axil_bready & cfg_port_open;
  assign regs_arvalid = s_axil_arvalid & cfg_port_open;
  assign regs_rready = s_axil_rready & cfg_port_open;
  assign s_axil_awready = regs_awready & cfg_port_open;
  assign s_axil_wready = regs_wready & cfg_port_open;
  assign s_axil_bvalid = regs_bvalid & cfg_port_open;
  assign s_axil_arready = regs_arready & cfg_port_open;
  assign s_axil_rvalid = regs_rvalid & cfg_port_open;
  assign irq = regs_irq & cfg_port_open;

  // Register file
  axil_regfile u_regs (
    .clk                (cfg_clk),
    .rst_n              (cfg_domain_rst_n),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (regs_awvalid),
    .s_axil_awready     (regs_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (regs_wvalid),
    .s_axil_wready      (regs_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (regs_bvalid),
    .s_axil_bready      (regs_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (regs_arvalid),
    .s_axil_arready     (regs_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (regs_rvalid),
    .s_axil_rready      (regs_rready),
    .strip_width        (reg_width),
    .left_edge          (reg_left_edge),
    .right_edge         (reg_right_edge),
    .strip_unit         (reg_unit),
    .weight_unit        (reg_weight_unit),
    .status_busy        (status_busy),
    .status_strip_open  (status_strip_open),
    .status_weight_load (status_weight_load),
    .strip_done         (strip_done_event),
    .weight_done        (weight_done_event),
    .irq                (regs_irq)
  );

  // Settings and status stations
  domain_bridge u_bridge (
    .clk                (core_clk),
    .rst_n              (link_rst_n),
    .cfg_phase          (cfg_phase),
    .reg_width          (reg_width),
    .reg_left_edge      (reg_left_edge),
    .reg_right_edge     (reg_right_edge),
    .reg_unit           (reg_unit),
    .reg_weight_unit    (reg_weight_unit),
    .cfg_width          (cfg_width),
    .cfg_left_edge      (cfg_left_edge),
    .cfg_right_edge     (cfg_right_edge),
    .cfg_unit           (cfg_unit),
    .cfg_weight_unit    (cfg_weight_unit),
    .stream_busy        (stream_busy),
    .stream_strip_open  (stream_strip_open),
    .stream_weight_load (stream_weight_load),
    .output_strip_done  (output_strip_done),
    .stream_weight_done (stream_weight_done),
    .busy               (status_busy),
    .strip_open         (status_strip_open),
    .weight_load        (status_weight_load),
    .strip_done         (strip_done_event),
    .weight_done        (weight_done_event)
  );

  // Input stream station
  // The input stream's ports are registered here on the top's own tree, whose arrival the port
  // budgets count from, and reach the stream unit as a hop like any other link.
  link_station #(
    .WIDTH (258)
  ) u_input_station (
    .clk       (core_clk),
    .rst_n     (link_rst_n),
    .in_valid  (station_s_axis_tvalid),
    .in_data   ({s_axis_tuser[0], s_axis_tlast, s_axis_tdata}),
    .out_valid (stream_s_axis_tvalid),
    .out_data  ({station_s_axis_weight, station_s_axis_tlast, station_s_axis_tdata})
  );

  // Output stream station
  // The output stream's ports meet registers of the top, on the same tree as the input stream's
  // station, so m_axis_tready reaches no partition. The stream unit sees a registered ready and
  // counts a beat in the station as still inside the engine.
  skid_station #(
    .WIDTH (257)
  ) u_output_station (
    .clk       (core_clk),
    .rst_n     (link_rst_n),
    .in_valid  (stream_m_axis_tvalid),
    .in_ready  (stream_m_axis_tready),
    .in_data   ({stream_m_axis_tlast, stream_m_axis_tdata}),
    .out_valid (station_m_axis_tvalid),
    .out_ready (station_m_axis_tready),
    .out_data  ({m_axis_tlast, m_axis_tdata})
  );

  // A strip ends when the port takes its last beat.
  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      output_strip_done <= 1'b0;
    end else begin
      output_strip_done <= station_m_axis_tvalid && station_m_axis_tready && m_axis_tlast;
    end
  end

  // Stream unit
  stream_unit u_stream (
    .core_clk              (core_clk),
    .rst_n                 (stream_rst_n),
    .s_axis_tdata          (station_s_axis_tdata),
    .s_axis_tvalid         (stream_s_axis_tvalid),
    .s_axis_tready         (stream_s_axis_tready),
    .s_axis_tlast          (station_s_axis_tlast),
    .s_axis_tuser          ({1'b0, station_s_axis_weight}),
    .m_axis_tdata          (stream_m_axis_tdata),
    .m_axis_tvalid         (stream_m_axis_tvalid),
    .m_axis_tready         (stream_m_axis_tready),
    .m_axis_tlast          (stream_m_axis_tlast),
    .output_held           (station_m_axis_tvalid),
    .feed0_data            (stream_feed_data[0]),
    .feed0_valid           (stream_feed_valid[0]),
    .feed0_start           (stream_feed_start[0]),
    .feed0_weight          (stream_feed_weight[0]),
    .feed1_data            (stream_feed_data[1]),
    .feed1_valid           (stream_feed_valid[1]),
    .feed1_start           (stream_feed_start[1]),
    .feed1_weight          (stream_feed_weight[1]),
    .feed2_data            (stream_feed_data[2]),
    .feed2_valid           (stream_feed_valid[2]),
    .feed2_start           (stream_feed_start[2]),
    .feed2_weight          (stream_feed_weight[2]),
    .feed3_data            (stream_feed_data[3]),
    .feed3_valid           (stream_feed_valid[3]),
    .feed3_start           (stream_feed_start[3]),
    .feed3_weight          (stream_feed_weight[3]),
    .result0_data          (stream_result_data[0]),
    .result0_valid         (stream_result_valid[0]),
    .result0_start         (stream_result_start[0]),
    .result1_data          (stream_result_data[1]),
    .result1_valid         (stream_result_valid[1]),
    .result1_start         (stream_result_start[1]),
    .result2_data          (stream_result_data[2]),
    .result2_valid         (stream_result_valid[2]),
    .result2_start         (stream_result_start[2]),
    .result3_data          (stream_result_data[3]),
    .result3_valid         (stream_result_valid[3]),
    .result3_start         (stream_result_start[3]),
    .cfg_width             (cfg_width),
    .cfg_left_edge         (cfg_left_edge),
    .cfg_right_edge        (cfg_right_edge),
    .cfg_unit              (cfg_unit),
    .cfg_weight_unit       (cfg_weight_unit),
    .status_busy           (stream_busy),
    .status_strip_open     (stream_strip_open),
    .status_weight_load    (stream_weight_load),
    .status_weight_done    (stream_weight_done),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[TILES * TILE_CHAINS +: STREAM_CHAINS]),
    .scan_out              (scan_out[TILES * TILE_CHAINS +: STREAM_CHAINS])
  );

  // Link stations
  for (genvar k = 0; k < TILES; k++) begin : g_link
    link_station #(
      .WIDTH (34)
    ) u_feed_station (
      .clk       (core_clk),
      .rst_n     (link_rst_n),
      .in_valid  (stream_feed_valid[k]),
      .in_data   ({stream_feed_weight[k], stream_feed_start[k], stream_feed_data[k]}),
      .out_valid (tile_feed_valid[k]),
      .out_data  ({tile_feed_weight[k], tile_feed_start[k], tile_feed_data[k]})
    );

    link_station #(
      .WIDTH (33)
    ) u_result_station (
      .clk       (core_clk),
      .rst_n     (link_rst_n),
      .in_valid  (tile_result_valid[k]),
      .in_data   ({tile_result_start[k], tile_result_data[k]}),
      .out_valid (stream_result_valid[k]),
      .out_data  ({stream_result_start[k], stream_result_data[k]})
    );
  end

  exchange_hub u_hub (
    .clk       (core_clk),
    .rst_n     (link_rst_n),
    .out_data  (exchange_out_data),
    .out_valid (exchange_out_valid),
    .in_data   (exchange_in_data),
    .in_valid  (exchange_in_valid)
  );

  // Compute tiles
  compute_tile u_tile0 (
    .core_clk           (core_clk),
    .rst_n              (tile_rst_n[0]),
    .feed_data          (tile_feed_data[0]),
    .feed_valid         (tile_feed_valid[0]),
    .feed_start         (tile_feed_start[0]),
    .feed_weight        (tile_feed_weight[0]),
    .result_data        (tile_result_data[0]),
    .result_valid       (tile_result_valid[0]),
    .result_start       (tile_result_start[0]),
    .exchange_out_data  (exchange_out_data[0]),
    .exchange_out_valid (exchange_out_valid[0]),
    .exchange_in_data   (exchange_in_data[0]),
    .exchange_in_valid  (exchange_in_valid),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TILE_CHAINS * 0 +: TILE_CHAINS]),
    .scan_out           (scan_out[TILE_CHAINS * 0 +: TILE_CHAINS])
  );

  compute_tile u_tile1 (
    .core_clk           (core_clk),
    .rst_n              (tile_rst_n[1]),
    .feed_data          (tile_feed_data[1]),
    .feed_valid         (tile_feed_valid[1]),
    .feed_start         (tile_feed_start[1]),
    .feed_weight        (tile_feed_weight[1]),
    .result_data        (tile_result_data[1]),
    .result_valid       (tile_result_valid[1]),
    .result_start       (tile_result_start[1]),
    .exchange_out_data  (exchange_out_data[1]),
    .exchange_out_valid (exchange_out_valid[1]),
    .exchange_in_data   (exchange_in_data[1]),
    .exchange_in_valid  (exchange_in_valid),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TILE_CHAINS * 1 +: TILE_CHAINS]),
    .scan_out           (scan_out[TILE_CHAINS * 1 +: TILE_CHAINS])
  );

  compute_tile u_tile2 (
    .core_clk           (core_clk),
    .rst_n              (tile_rst_n[2]),
    .feed_data          (tile_feed_data[2]),
    .feed_valid         (tile_feed_valid[2]),
    .feed_start         (tile_feed_start[2]),
    .feed_weight        (tile_feed_weight[2]),
    .result_data        (tile_result_data[2]),
    .result_valid       (tile_result_valid[2]),
    .result_start       (tile_result_start[2]),
    .exchange_out_data  (exchange_out_data[2]),
    .exchange_out_valid (exchange_out_valid[2]),
    .exchange_in_data   (exchange_in_data[2]),
    .exchange_in_valid  (exchange_in_valid),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TILE_CHAINS * 2 +: TILE_CHAINS]),
    .scan_out           (scan_out[TILE_CHAINS * 2 +: TILE_CHAINS])
  );

  compute_tile u_tile3 (
    .core_clk           (core_clk),
    .rst_n              (tile_rst_n[3]),
    .feed_data          (tile_feed_data[3]),
    .feed_valid         (tile_feed_valid[3]),
    .feed_start         (tile_feed_start[3]),
    .feed_weight        (tile_feed_weight[3]),
    .result_data        (tile_result_data[3]),
    .result_valid       (tile_result_valid[3]),
    .result_start       (tile_result_start[3]),
    .exchange_out_data  (exchange_out_data[3]),
    .exchange_out_valid (exchange_out_valid[3]),
    .exchange_in_data   (exchange_in_data[3]),
    .exchange_in_valid  (exchange_in_valid),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[TILE_CHAINS * 3 +: TILE_CHAINS]),
    .scan_out           (scan_out[TILE_CHAINS * 3 +: TILE_CHAINS])
  );

  assign scan_out[SCAN_CHAINS-1:TOP_SCAN_BASE] = '0;

endmodule
