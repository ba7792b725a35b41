// Self-checking top-level bench of the shuffle engine
`timescale 1ns / 1ps

module shuffle_engine_tb;

  import shuffle_ref_pkg::*;

  // Register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STRIP_WIDTH = 8'h04;
  localparam logic [7:0] STRIP_CTRL = 8'h08;
  localparam logic [7:0] WEIGHT_UNIT = 8'h0C;
  localparam logic [7:0] STATUS = 8'h10;
  localparam logic [7:0] IRQ_STATUS = 8'h14;
  localparam logic [7:0] IRQ_ENABLE = 8'h18;
  localparam logic [31:0] ID_VALUE = {16'h5345, 8'h01, 8'(engine_pkg::LANES)};
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int SLOT_CYCLES = engine_pkg::SLOT_CYCLES;
  localparam int RESET_CYCLES = 16;
  localparam int SETTINGS_LEAD_CYCLES = 16;
  localparam int LOAD_BEATS_BUFFERED = 12;
  localparam int AXIL_TIMEOUT_EDGES = 64;
  localparam int CFG_ACCEPT_EDGES = 9;

  // Step kinds of a model test case
  localparam int STEP_WRITE = 1;
  localparam int STEP_SEND = 2;
  localparam int STEP_DRAIN = 3;

  // Clock and drive times
  real period_ns = 0.741;
  realtime high_time = 0.370;
  realtime low_time = 0.371;
  realtime drive_delay = 0.100;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // Stream ports
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire          m_axis_tlast;

  // Control port
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  wire          cfg_phase;

  // Test ports
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;

  // Control, reset and test pins
  // The steps below are class methods, and the simulator does not wake combinational logic on
  // a variable that a class method writes. So the pins are copies, taken at every clock edge by
  // a block of the module itself.
  logic [7:0]  pin_s_axil_awaddr;
  logic  pin_s_axil_awvalid;
  logic [31:0]  pin_s_axil_wdata;
  logic [3:0]  pin_s_axil_wstrb;
  logic  pin_s_axil_wvalid;
  logic  pin_s_axil_bready;
  logic [7:0]  pin_s_axil_araddr;
  logic  pin_s_axil_arvalid;
  logic  pin_s_axil_rready;
  logic  pin_core_rst_n;
  logic  pin_cfg_rst_n;
  logic  pin_test_mode;

  always @(core_clk) begin
    pin_s_axil_awaddr = s_axil_awaddr;
    pin_s_axil_awvalid = s_axil_awvalid;
    pin_s_axil_wdata = s_axil_wdata;
    pin_s_axil_wstrb = s_axil_wstrb;
    pin_s_axil_wvalid = s_axil_wvalid;
    pin_s_axil_bready = s_axil_bready;
    pin_s_axil_araddr = s_axil_araddr;
    pin_s_axil_arvalid = s_axil_arvalid;
    pin_s_axil_rready = s_axil_rready;
    pin_core_rst_n = core_rst_n;
    pin_cfg_rst_n = cfg_rst_n;
    pin_test_mode = test_mode;
  end
  wire          irq;

  shuffle_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (pin_core_rst_n),
    .cfg_rst_n      (pin_cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (pin_s_axil_awaddr),
    .s_axil_awvalid (pin_s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (pin_s_axil_wdata),
    .s_axil_wstrb   (pin_s_axil_wstrb),
    .s_axil_wvalid  (pin_s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (pin_s_axil_bready),
    .s_axil_araddr  (pin_s_axil_araddr),
    .s_axil_arvalid (pin_s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (pin_s_axil_rready),
    .cfg_phase      (cfg_phase),
    .irq            (irq),
    .test_mode      (pin_test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bit checker_armed = 0;

  port_checker u_port_checker (
    .core_clk       (core_clk),
    .core_rst_n     (pin_core_rst_n),
    .cfg_rst_n      (pin_cfg_rst_n),
    .armed          (checker_armed),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (pin_s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wvalid  (pin_s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (pin_s_axil_bready),
    .s_axil_arvalid (pin_s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (pin_s_axil_rready),
    .cfg_phase      (cfg_phase),
    .irq            (irq)
  );

  // Run state
  string test_name = "workload";
  longint unsigned cycle = 0;
  longint unsigned cycle_limit = 200000;
  string waiting_for = "the run";
  random_source stimulus;
  random_source gap_random;
  random_source ready_random;
  random_source axil_random;
  unit_weights weights [UNITS];
  bit unit_loaded [UNITS];

  // Outputs before each core edge
  logic         seen_s_tready = 1'b0;
  logic         seen_m_tvalid = 1'b0;
  logic         seen_m_tlast = 1'b0;
  logic [255:0] seen_m_tdata = '0;
  logic         seen_awready = 1'b0;
  logic         seen_wready = 1'b0;
  logic         seen_bvalid = 1'b0;
  logic [1:0]   seen_bresp = '0;
  logic         seen_arready = 1'b0;
  logic         seen_rvalid = 1'b0;
  logic [31:0]  seen_rdata = '0;
  logic [1:0]   seen_rresp = '0;
  logic         seen_cfg_phase = 1'b0;
  logic         seen_irq = 1'b0;
  longint unsigned irq_high_edges = 0;

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    seen_s_tready = s_axis_tready;
    seen_m_tvalid = m_axis_tvalid;
    seen_m_tlast = m_axis_tlast;
    seen_m_tdata = m_axis_tdata;
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_bvalid = s_axil_bvalid;
    seen_bresp = s_axil_bresp;
    seen_arready = s_axil_arready;
    seen_rvalid = s_axil_rvalid;
    seen_rdata = s_axil_rdata;
    seen_rresp = s_axil_rresp;
    seen_cfg_phase = cfg_phase;
    seen_irq = irq;
    if (irq === 1'b1) begin
      irq_high_edges++;
    end
  end

  task automatic fail(input string message);
    $display("%s: %s at core cycle %0d", test_name, message, cycle);
    $display("BENCH FAIL %s: %s", test_name, message);
    $error("%s: %s", test_name, message);
    $finish;
  endtask

  // Clock from the period plusarg
  // We round the high time to whole picoseconds and give the rest to the low time, so the period stays exact.
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      period_ns = value;
    end
    high_time = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_time = period_ns - high_time;
    drive_delay = $floor(period_ns * 200.0 + 0.5) / 1000.0;
    forever begin
      #(low_time) core_clk = 1'b1;
      #(high_time) core_clk = 1'b0;
    end
  end

  initial begin : watchdog
    forever begin
      @(posedge core_clk);
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: no verdict after %0d core cycles, waiting for %s", cycle_limit, waiting_for));
      end
    end
  end

  // Input stream

  typedef struct {
    logic [255:0] data;
    logic [1:0]   user;
    logic         last;
    int           strip;
    int           load;
    bit           first;
    int           hold;
  } input_beat_t;

  input_beat_t input_queue [$];
  bit stream_pause = 0;
  bit sideband_noise = 0;
  int input_gap_percent = 0;
  int row_gap_cycles = 0;
  longint unsigned input_beats_taken = 0;
  longint unsigned strip_first_beat_cycle [int];
  longint unsigned load_first_beat_cycle [int];
  int load_beats_taken [int];
  int loads_queued = 0;
  int loads_started = 0;

  always @(posedge core_clk) begin : input_driver
    bit taken;
    bit offer;
    input_beat_t beat;
    taken = s_axis_tvalid && seen_s_tready === 1'b1;
    offer = 0;
    if (!core_rst_n) begin
      input_queue.delete();
    end else begin
      if (taken) begin
        beat = input_queue.pop_front();
        input_beats_taken++;
        if (beat.first && beat.strip >= 0) begin
          strip_first_beat_cycle[beat.strip] = cycle;
        end
        if (beat.first && beat.load >= 0) begin
          load_first_beat_cycle[beat.load] = cycle;
          loads_started++;
        end
        if (beat.load >= 0) begin
          load_beats_taken[beat.load] = load_beats_taken.exists(beat.load) ? load_beats_taken[beat.load] + 1 : 1;
        end
      end
      if (s_axis_tvalid && !taken) begin
        offer = 1;
      end else if (input_queue.size() > 0 && input_queue[0].hold > 0) begin
        input_queue[0].hold = input_queue[0].hold - 1;
      end else if (input_queue.size() > 0 && !stream_pause) begin
        offer = !gap_random.chance(input_gap_percent);
      end
    end
    #(drive_delay);
    s_axis_tvalid = offer;
    if (offer) begin
      s_axis_tdata = input_queue[0].data;
      s_axis_tuser = input_queue[0].user;
      s_axis_tlast = input_queue[0].last;
    end
  end

  // Output stream and scoreboard

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_BUDGET
  } ready_mode_t;

  typedef struct {
    logic [256:0] expected;
    logic [256:0] alternative;
    bit           has_alternative;
    int           strip;
    int           row;
    int           column;
    int           beat;
    bit           row_start;
    bit           row_end;
  } output_beat_t;

  output_beat_t expected_queue [$];
  int strip_choice [int];
  int probe_mismatches [int];
  int strip_beats_left [int];
  longint unsigned strip_first_output_cycle [int];
  longint unsigned strip_last_output_cycle [int];
  longint unsigned row_start_cycles [$];
  longint unsigned outputs_taken = 0;
  int strips_queued = 0;
  int last_strip = -1;

  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int stall_permille = 0;
  int stall_shortest = 0;
  int stall_longest = 0;
  int stall_left = 0;
  int ready_budget = 0;
  int row_end_stall = 0;
  int row_end_hold = 0;

  function automatic string beat_text(logic [256:0] value);
    return $sformatf("tlast %b tdata %h", value[256], value[255:0]);
  endfunction

  task automatic check_output_beat(input logic [256:0] actual);
    output_beat_t entry;
    int choice;
    int differing;
    if (expected_queue.size() == 0) begin
      fail($sformatf("output beat with none expected: %s", beat_text(actual)));
    end
    entry = expected_queue.pop_front();
    choice = strip_choice[entry.strip];
    if (actual !== entry.expected) begin
      choice = choice & ~1;
    end
    if (!entry.has_alternative || actual !== entry.alternative) begin
      choice = choice & ~2;
    end
    // A probe strip tells whether a unit holds the weights of the model, so its data may differ. Its
    // tlast and its number of beats are still checked.
    if (choice == 0 && probe_mismatches.exists(entry.strip) && actual[256] === entry.expected[256]) begin
      probe_mismatches[entry.strip]++;
      choice = strip_choice[entry.strip];
    end
    if (choice == 0) begin
      differing = -1;
      for (int i = 31; i >= 0; i--) begin
        if (actual[8 * i +: 8] !== entry.expected[8 * i +: 8]) begin
          differing = i;
        end
      end
      $display("mismatch in strip %0d, row %0d, output column %0d, beat %0d, first differing byte %0d",
               entry.strip, entry.row, entry.column, entry.beat, differing);
      $display("  expected %s", beat_text(entry.expected));
      if (entry.has_alternative) begin
        $display("  or       %s", beat_text(entry.alternative));
      end
      $display("  actual   %s", beat_text(actual));
      fail($sformatf("output mismatch in strip %0d row %0d column %0d beat %0d", entry.strip, entry.row, entry.column, entry.beat));
    end
    strip_choice[entry.strip] = choice;
    if (!strip_first_output_cycle.exists(entry.strip)) begin
      strip_first_output_cycle[entry.strip] = cycle;
    end
    strip_beats_left[entry.strip] = strip_beats_left[entry.strip] - 1;
    if (strip_beats_left[entry.strip] == 0) begin
      strip_last_output_cycle[entry.strip] = cycle;
    end
    if (entry.row_start) begin
      row_start_cycles.push_back(cycle);
    end
    if (entry.row_end) begin
      row_end_hold = row_end_stall;
    end
    outputs_taken++;
  endtask

  always @(posedge core_clk) begin : output_monitor
    bit taken;
    bit next_ready;
    taken = m_axis_tready && seen_m_tvalid === 1'b1;
    if (!core_rst_n) begin
      expected_queue.delete();
    end else if (taken) begin
      check_output_beat({seen_m_tlast, seen_m_tdata});
    end
    case (ready_mode)
      READY_RANDOM: begin
        if (stall_left > 0) begin
          stall_left--;
          next_ready = 0;
        end else if (ready_random.below(1000) < stall_permille) begin
          stall_left = ready_random.between(stall_shortest, stall_longest);
          next_ready = 0;
        end else begin
          next_ready = ready_random.chance(ready_percent);
        end
      end
      READY_BUDGET: begin
        if (taken && core_rst_n) begin
          ready_budget--;
        end
        next_ready = ready_budget > 0;
      end
      default: next_ready = 1;
    endcase
    // A row-end stall holds m_axis_tready low after the last beat of each output row, in any mode.
    if (row_end_hold > 0) begin
      row_end_hold--;
      next_ready = 0;
    end
    #(drive_delay);
    m_axis_tready = next_ready;
  end

  // Control port master
  // It acts only on core edges that end a cycle with cfg_phase high, which are the cfg_clk rising edges.

  int axil_response_delay = 0;
  int write_launches = 0;
  int read_launches = 0;
  longint unsigned write_launch_cycle = 0;
  longint unsigned write_accept_cycle = 0;
  longint unsigned read_launch_cycle = 0;
  longint unsigned read_accept_cycle = 0;

  // Last written settings
  int current_width = 1;
  logic [31:0] current_control = '0;
  int current_weight_unit = 0;

  // The steps are methods of a class, since Verilator copies a module task into every caller, and the bench then
  // takes most of an hour to compile.
  class bench_steps;

    task automatic tick();
      @(posedge core_clk);
      #(drive_delay);
    endtask

    task automatic wait_cycles(input int count);
      repeat (count) tick();
    endtask

    task automatic cfg_edge();
      do begin
        @(posedge core_clk);
      end while (seen_cfg_phase !== 1'b1);
    endtask

    task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response, output bit aborted);
      bit accepted;
      int edges;
      int delay;
      accepted = 0;
      edges = 0;
      aborted = 0;
      response = 2'bxx;
      delay = axil_random.below(axil_response_delay + 1);
      cfg_edge();
      #(drive_delay);
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = 1'b1;
      s_axil_bready = delay == 0;
      write_launch_cycle = cycle;
      write_launches++;
      forever begin
        cfg_edge();
        if (!cfg_rst_n) begin
          aborted = 1;
          #(drive_delay);
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_bready = 1'b0;
          return;
        end
        if (seen_bvalid === 1'b1 && !accepted) begin
          fail($sformatf("s_axil_bvalid before the write to 0x%02h was accepted", address));
        end
        if (accepted && seen_bvalid === 1'b1 && s_axil_bready) begin
          response = seen_bresp;
          #(drive_delay);
          s_axil_bready = 1'b0;
          return;
        end
        if (!accepted && s_axil_awvalid && seen_awready === 1'b1 && seen_wready === 1'b1) begin
          accepted = 1;
          write_accept_cycle = cycle;
        end
        #(drive_delay);
        if (accepted) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          if (seen_bvalid === 1'b1 && !s_axil_bready) begin
            if (delay == 0) begin
              s_axil_bready = 1'b1;
            end else begin
              delay--;
            end
          end
        end
        edges++;
        if (edges > AXIL_TIMEOUT_EDGES) begin
          fail($sformatf("write to 0x%02h not answered after %0d cfg_clk cycles", address, edges));
        end
      end
    endtask

    task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                             output bit aborted);
      bit accepted;
      int edges;
      int delay;
      accepted = 0;
      edges = 0;
      aborted = 0;
      data = 'x;
      response = 2'bxx;
      delay = axil_random.below(axil_response_delay + 1);
      cfg_edge();
      #(drive_delay);
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = delay == 0;
      read_launch_cycle = cycle;
      read_launches++;
      forever begin
        cfg_edge();
        if (!cfg_rst_n) begin
          aborted = 1;
          #(drive_delay);
          s_axil_arvalid = 1'b0;
          s_axil_rready = 1'b0;
          return;
        end
        if (seen_rvalid === 1'b1 && !accepted) begin
          fail($sformatf("s_axil_rvalid before the read of 0x%02h was accepted", address));
        end
        if (accepted && seen_rvalid === 1'b1 && s_axil_rready) begin
          data = seen_rdata;
          response = seen_rresp;
          #(drive_delay);
          s_axil_rready = 1'b0;
          return;
        end
        if (!accepted && s_axil_arvalid && seen_arready === 1'b1) begin
          accepted = 1;
          read_accept_cycle = cycle;
        end
        #(drive_delay);
        if (accepted) begin
          s_axil_arvalid = 1'b0;
          if (seen_rvalid === 1'b1 && !s_axil_rready) begin
            if (delay == 0) begin
              s_axil_rready = 1'b1;
            end else begin
              delay--;
            end
          end
        end
        edges++;
        if (edges > AXIL_TIMEOUT_EDGES) begin
          fail($sformatf("read of 0x%02h not answered after %0d cfg_clk cycles", address, edges));
        end
      end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                  input logic [1:0] expected_response = OKAY);
      logic [1:0] response;
      bit aborted;
      axil_write(address, data, strobe, response, aborted);
      if (aborted) begin
        fail($sformatf("write to 0x%02h cut off by a configuration reset", address));
      end
      if (response !== expected_response) begin
        fail($sformatf("write of 0x%08h to 0x%02h with wstrb %b: bresp %b, expected %b", data, address, strobe, response,
                       expected_response));
      end
      if (expected_response == OKAY && address == STRIP_WIDTH && strobe[0]) begin
        current_width = int'(data[7:0]);
      end
      if (expected_response == OKAY && address == STRIP_CTRL && strobe[0]) begin
        current_control = data & 32'h73;
      end
      if (expected_response == OKAY && address == WEIGHT_UNIT && strobe[0]) begin
        current_weight_unit = int'(data[2:0]);
      end
    endtask

    task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                                 input logic [1:0] expected_response = OKAY);
      logic [1:0] response;
      bit aborted;
      axil_read(address, data, response, aborted);
      if (aborted) begin
        fail($sformatf("read of 0x%02h cut off by a configuration reset", address));
      end
      if (response !== expected_response) begin
        fail($sformatf("read of 0x%02h: rresp %b, expected %b", address, response, expected_response));
      end
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
      logic [31:0] value;
      read_register(address, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value, expected, mask));
      end
    endtask

    // Stimulus and expected outputs

    function automatic logic [31:0] control_value(input bit left_edge, input bit right_edge, input int unit);
      return {25'd0, 3'(unit), 2'd0, right_edge, left_edge};
    endfunction

    // Random weights, mostly unsaturated results
    function automatic void usable_unit_words(output beat_t words [LOAD_BEATS]);
      beat_t word;
      for (int i = 0; i < LOAD_BEATS; i++) begin
        word = stimulus.beat();
        if (i % 24 >= 8 && i % 24 < 16) begin
          for (int field = 18; field < 30; field += 2) begin
            word[8 * field +: 8] = 8'(stimulus.between(64, 255));
            word[8 * (field + 1) +: 8] = 8'(stimulus.between(-32, 31));
          end
          word[240 +: 16] = {1'(stimulus.below(2)), 5'(stimulus.between(14, 17)), 5'(stimulus.between(13, 16)),
                             5'(stimulus.between(14, 17))};
        end
        words[i] = word;
      end
    endfunction

    task automatic queue_load(input int unit, input beat_t words [LOAD_BEATS]);
      input_beat_t beat;
      int load;
      load = loads_queued;
      loads_queued++;
      for (int i = 0; i < LOAD_BEATS; i++) begin
        beat.data = words[i];
        beat.user = (i == 0) ? 2'b01 : 2'b00;
        beat.last = 1'b0;
        beat.strip = -1;
        beat.load = load;
        beat.first = i == 0;
        beat.hold = 0;
        if (sideband_noise && i > 0) begin
          beat.user = 2'(stimulus.below(4));
          beat.last = 1'(stimulus.below(2));
        end
        input_queue.push_back(beat);
      end
      weights[unit].decode(words);
      unit_loaded[unit] = 1;
    endtask

    // We write WEIGHT_UNIT only once the load before has started, since a load takes its unit at its first beat.
    task automatic send_load(input int unit, input beat_t words [LOAD_BEATS]);
      int waited;
      if (unit != current_weight_unit) begin
        waited = 0;
        while (loads_started < loads_queued) begin
          tick();
          waited++;
          if (waited > 100000) begin
            fail("a weight load never started");
          end
        end
        write_register(WEIGHT_UNIT, unit);
        wait_cycles(SETTINGS_LEAD_CYCLES);
      end
      queue_load(unit, words);
    endtask

    task automatic send_random_load(input int unit);
      beat_t words [LOAD_BEATS];
      usable_unit_words(words);
      send_load(unit, words);
    endtask

    task automatic queue_pixels(input pixel_t pixels [], input int width, input int height, input int strip);
      input_beat_t beat;
      int index;
      for (int r = 0; r < height; r++) begin
        for (int c = 0; c < width + 2; c++) begin
          index = r * (width + 2) + c;
          for (int k = 0; k < 4; k++) begin
            beat.data = pixels[index][256 * k +: 256];
            beat.user = 2'b00;
            beat.last = r == height - 1 && c == width + 1 && k == 3;
            beat.strip = strip;
            beat.load = -1;
            beat.first = index == 0 && k == 0;
            beat.hold = (c == 0 && k == 0) ? row_gap_cycles : 0;
            if (sideband_noise) begin
              beat.user = beat.first ? {1'(stimulus.below(2)), 1'b0} : 2'(stimulus.below(4));
              if (!(c == width + 1 && k == 3)) begin
                beat.last = 1'(stimulus.below(2));
              end
            end
            input_queue.push_back(beat);
          end
        end
      end
    endtask

    task automatic queue_expected(input pixel_t outputs [], input pixel_t alternative [], input bit has_alternative,
                                  input int width, input int height, input int strip);
      output_beat_t entry;
      int index;
      for (int r = 0; r < height; r++) begin
        for (int c = 0; c < width; c++) begin
          index = r * width + c;
          for (int k = 0; k < 4; k++) begin
            entry.expected = {1'(r == height - 1 && c == width - 1 && k == 3), outputs[index][256 * k +: 256]};
            entry.alternative = has_alternative ? {entry.expected[256], alternative[index][256 * k +: 256]} : '0;
            entry.has_alternative = has_alternative;
            entry.strip = strip;
            entry.row = r;
            entry.column = c + 1;
            entry.beat = k;
            entry.row_start = c == 0 && k == 0;
            entry.row_end = c == width - 1 && k == 3;
            expected_queue.push_back(entry);
          end
        end
      end
      strip_choice[strip] = has_alternative ? 3 : 1;
      strip_beats_left[strip] = 4 * width * height;
    endtask

    // Random strip, optional alternative flags
    task automatic queue_strip(input int width, input int height, input bit left_edge, input bit right_edge, input int unit,
                               output int strip, input bit has_alternative = 0, input bit alternative_left = 0,
                               input bit alternative_right = 0);
      pixel_t pixels [];
      pixel_t outputs [];
      pixel_t alternative [];
      if (!unit_loaded[unit]) begin
        fail($sformatf("bench error: strip on unit %0d, whose weights were never loaded", unit));
      end
      strip = strips_queued;
      strips_queued++;
      pixels = new[height * (width + 2)];
      foreach (pixels[i]) begin
        pixels[i] = stimulus.pixel();
      end
      weights[unit].run_strip(pixels, width, height, left_edge, right_edge, outputs);
      if (has_alternative) begin
        weights[unit].run_strip(pixels, width, height, alternative_left, alternative_right, alternative);
      end
      queue_pixels(pixels, width, height, strip);
      queue_expected(outputs, alternative, has_alternative, width, height, strip);
      last_strip = strip;
    endtask

    task automatic wait_strip_started(input int strip);
      int waited;
      waited = 0;
      while (strip >= 0 && !strip_first_output_cycle.exists(strip)) begin
        tick();
        waited++;
        if (waited > 100000) begin
          fail($sformatf("strip %0d gave no output", strip));
        end
      end
    endtask

    // We wait for an output of the strip before, so that it has been admitted before its settings change.
    task automatic set_strip(input int width, input bit left_edge, input bit right_edge, input int unit);
      logic [31:0] control;
      control = control_value(left_edge, right_edge, unit);
      if (width == current_width && control == current_control) begin
        return;
      end
      if (last_strip >= 0 && strip_beats_left[last_strip] > 0) begin
        wait_strip_started(last_strip);
      end
      if (width != current_width) begin
        write_register(STRIP_WIDTH, width);
      end
      if (control != current_control) begin
        write_register(STRIP_CTRL, control);
      end
      wait_cycles(SETTINGS_LEAD_CYCLES);
    endtask

    task automatic send_strip(input int width, input int height, input bit left_edge, input bit right_edge, input int unit);
      int strip;
      set_strip(width, left_edge, right_edge, unit);
      queue_strip(width, height, left_edge, right_edge, unit, strip);
    endtask

    task automatic wait_outputs(input int limit = 100000);
      int waited;
      waited = 0;
      while (expected_queue.size() > 0 || input_queue.size() > 0) begin
        tick();
        waited++;
        if (waited > limit) begin
          if (input_queue.size() > 0) begin
            fail($sformatf("%0d input beats not taken after %0d cycles", input_queue.size(), limit));
          end
          fail($sformatf("%0d output beats missing after %0d cycles, next of strip %0d row %0d column %0d",
                         expected_queue.size(), limit, expected_queue[0].strip, expected_queue[0].row,
                         expected_queue[0].column));
        end
      end
    endtask

    // Strips cut off by a core reset give no output, so the next settings must not wait for them.
    task automatic lose_traffic();
      last_strip = -1;
    endtask

    task automatic core_reset();
      core_rst_n = 1'b0;
      lose_traffic();
      wait_cycles(RESET_CYCLES);
      core_rst_n = 1'b1;
    endtask

    task automatic forget_registers();
      current_width = 1;
      current_control = '0;
      current_weight_unit = 0;
    endtask

    // Wait for STATUS idle
    task automatic wait_status_idle(input int limit = 5000);
      logic [31:0] value;
      longint unsigned start;
      start = cycle;
      do begin
        read_register(STATUS, value);
        if (cycle - start > longint'(limit)) begin
          fail($sformatf("STATUS still 0x%08h %0d cycles after the last output", value, limit));
        end
      end while (value !== 32'h0);
    endtask

    task automatic check_idle();
      ready_mode = READY_ALWAYS;
      wait_outputs();
      wait_status_idle();
      wait_cycles(200);
      expect_register(STATUS, 32'h0);
    endtask

    // Runs

    `include "tb/shuffle_engine_tests.svh"

  endclass

  bench_steps run;

  initial begin : main
    int seed;
    string case_names;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(32'(seed) * 32'd2654435761 + 32'd1);
    gap_random = new(32'(seed) * 32'd40503 + 32'd7);
    ready_random = new(32'(seed) * 32'd69069 + 32'd11);
    axil_random = new(32'(seed) * 32'd1103515245 + 32'd13);
    for (int unit = 0; unit < UNITS; unit++) begin
      weights[unit] = new();
      unit_loaded[unit] = 0;
    end
    run = new();

    // Common reset at start
    // Driven after a rising edge like every other input, so that it reaches the pins on a falling
    // edge. From time zero it reached them on the first rising edge, which the port checker counts
    // as an edge in reset, while the port gate still held its unknown start value.
    @(posedge core_clk);
    #(drive_delay);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    run.wait_cycles(RESET_CYCLES + 4);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    run.wait_cycles(8);
    checker_armed = 1;
    ready_mode = READY_ALWAYS;

    case (test_name)
      "workload": run.test_workload();
      "shuffle": run.test_shuffle();
      "idle_end": run.test_idle_end();
      "widths": run.test_widths();
      "stalls": run.test_stalls();
      "load_order": begin
        run.test_load_order();
        run.test_last_beats();
      end
      "edge_flags": run.test_edge_flags();
      "core_reset": run.test_core_reset();
      "cfg_reset": run.test_cfg_reset();
      "both_resets": run.test_both_resets();
      "registers": run.test_registers();
      "vectors": run.test_vectors();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    run.check_idle();
    $display("%s: %0d strips, %0d output beats, %0d core cycles", test_name, strips_queued, outputs_taken, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
