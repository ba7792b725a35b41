// AXI4-Lite register file on cfg_clk. We take one write and one read at a time: awready and
// wready rise together for one cycle once both channels are valid, and arready rises once the
// read address is valid, with the response registered in the cycle after each. Strip-done and
// load-done events set IRQ_STATUS and win over a clear in the same cycle.
module axil_regfile
  import engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Write channels
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // Every field lies in byte 0, so the upper data bytes and strobes are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,

  // Read channels
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // Settings
  output logic [7:0]  strip_width,
  output logic        left_edge,
  output logic        right_edge,
  output logic [2:0]  strip_unit,
  output logic [2:0]  weight_unit,

  // Status and events
  input  logic        status_busy,
  input  logic        status_strip_open,
  input  logic        status_weight_load,
  input  logic        strip_done,
  input  logic        weight_done,
  output logic        irq
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_STRIP_WIDTH = 6'h01;
  localparam logic [5:0] ADDRESS_STRIP_CTRL = 6'h02;
  localparam logic [5:0] ADDRESS_WEIGHT_UNIT = 6'h03;
  localparam logic [5:0] ADDRESS_STATUS = 6'h04;
  localparam logic [5:0] ADDRESS_IRQ_STATUS = 6'h05;
  localparam logic [5:0] ADDRESS_IRQ_ENABLE = 6'h06;

  localparam logic [31:0] ID_VALUE = {16'h5345, 8'd1, 8'(LANES)};

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        write_ready;
  logic        write_fire;
  logic        write_known;
  logic        write_byte0;
  logic        width_rejected;
  logic        write_error;
  logic        read_fire;
  logic        read_known;
  logic [31:0] read_value;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic [1:0]  irq_clear;
  logic [1:0]  irq_event;

  // Write handshake
  assign write_fire = write_ready && s_axil_awvalid && s_axil_wvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else begin
      write_ready <= !write_ready && (!s_axil_bvalid || s_axil_bready) && s_axil_awvalid && s_axil_wvalid;
      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;

  // Write decode
  assign write_known = (s_axil_awaddr[1:0] == 2'b00) && (s_axil_awaddr[7:2] <= ADDRESS_IRQ_ENABLE);
  assign write_byte0 = write_fire && write_known && s_axil_wstrb[0];
  assign width_rejected = (s_axil_wdata[7:0] == 8'd0) || (s_axil_wdata[7:0] == 8'd255);
  assign write_error = !write_known
                    || (s_axil_awaddr[7:2] == ADDRESS_STRIP_WIDTH && s_axil_wstrb[0] && width_rejected);

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_width <= 8'd1;
      left_edge <= 1'b0;
      right_edge <= 1'b0;
      strip_unit <= 3'd0;
      weight_unit <= 3'd0;
    end else if (write_byte0) begin
      if (s_axil_awaddr[7:2] == ADDRESS_STRIP_WIDTH && !width_rejected) begin
        strip_width <= s_axil_wdata[7:0];
      end
      if (s_axil_awaddr[7:2] == ADDRESS_STRIP_CTRL) begin
        left_edge <= s_axil_wdata[0];
        right_edge <= s_axil_wdata[1];
        strip_unit <= s_axil_wdata[6:4];
      end
      if (s_axil_awaddr[7:2] == ADDRESS_WEIGHT_UNIT) begin
        weight_unit <= s_axil_wdata[2:0];
      end
    end
  end

  // Interrupts
  assign irq_event = {weight_done, strip_done};
  assign irq_clear = (write_byte0 && s_axil_awaddr[7:2] == ADDRESS_IRQ_STATUS) ? s_axil_wdata[1:0] : 2'b00;
  assign irq_status_next = irq_event | (irq_status & ~irq_clear);
  assign irq_enable_next = (write_byte0 && s_axil_awaddr[7:2] == ADDRESS_IRQ_ENABLE) ? s_axil_wdata[1:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Read
  assign read_fire = s_axil_arready && s_axil_arvalid;
  assign read_known = (s_axil_araddr[1:0] == 2'b00) && (s_axil_araddr[7:2] <= ADDRESS_IRQ_ENABLE);

  always_comb begin
    read_value = 32'd0;
    case (s_axil_araddr[7:2])
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STRIP_WIDTH: read_value = {24'd0, strip_width};
      ADDRESS_STRIP_CTRL: read_value = {25'd0, strip_unit, 2'b00, right_edge, left_edge};
      ADDRESS_WEIGHT_UNIT: read_value = {29'd0, weight_unit};
      ADDRESS_STATUS: read_value = {29'd0, status_weight_load, status_strip_open, status_busy};
      ADDRESS_IRQ_STATUS: read_value = {30'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= 32'd0;
    end else begin
      s_axil_arready <= !s_axil_arready && (!s_axil_rvalid || s_axil_rready) && s_axil_arvalid;
      if (read_fire) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
        s_axil_rdata <= read_known ? read_value : 32'd0;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
