// Stream partition of the shuffle engine. Input beats pass a capture register and a skid buffer
// into a two-pixel buffer, from which a free-running slot counter admits one pixel or padding slot
// per slot into the four tile feed links, and weight loads go out over the same links. Results come
// back into an output buffer whose entries are reserved at admission, and leave merged with the
// bypass channels, which wait in SRAM meanwhile.
module stream_unit
  import engine_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,

  // Input stream
  input  logic [255:0]             s_axis_tdata,
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,
  input  logic                     s_axis_tlast,
  // tuser[1] is reserved and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]               s_axis_tuser,
  /* verilator lint_on UNUSEDSIGNAL */

  // Output stream
  output logic [255:0]             m_axis_tdata,
  output logic                     m_axis_tvalid,
  input  logic                     m_axis_tready,
  output logic                     m_axis_tlast,
  // A beat waits in the top's output station.
  input  logic                     output_held,

  // Feed links
  output logic [31:0]              feed0_data,
  output logic                     feed0_valid,
  output logic                     feed0_start,
  output logic                     feed0_weight,
  output logic [31:0]              feed1_data,
  output logic                     feed1_valid,
  output logic                     feed1_start,
  output logic                     feed1_weight,
  output logic [31:0]              feed2_data,
  output logic                     feed2_valid,
  output logic                     feed2_start,
  output logic                     feed2_weight,
  output logic [31:0]              feed3_data,
  output logic                     feed3_valid,
  output logic                     feed3_start,
  output logic                     feed3_weight,

  // Result links
  input  logic [31:0]              result0_data,
  input  logic                     result0_valid,
  input  logic                     result0_start,
  input  logic [31:0]              result1_data,
  input  logic                     result1_valid,
  input  logic                     result1_start,
  input  logic [31:0]              result2_data,
  input  logic                     result2_valid,
  input  logic                     result2_start,
  input  logic [31:0]              result3_data,
  input  logic                     result3_valid,
  input  logic                     result3_start,

  // Settings
  input  logic [7:0]               cfg_width,
  input  logic                     cfg_left_edge,
  input  logic                     cfg_right_edge,
  input  logic [2:0]               cfg_unit,
  input  logic [2:0]               cfg_weight_unit,

  // Status
  output logic                     status_busy,
  output logic                     status_strip_open,
  output logic                     status_weight_load,
  output logic                     status_weight_done,

  // Test
  // The scan inputs gain their loads when the chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [STREAM_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [STREAM_CHAINS-1:0] scan_out
);

  // Cycles from an admission to its complete entry in the output buffer: the link and feed
  // registers here, the top's link stations both ways, the tile, the result link register and
  // the result words
  localparam int FEED_STAGES = 2;
  localparam int LINK_STAGES = 1;
  localparam int ADMIT_TO_RESULT = FEED_STAGES + LINK_STAGES + TILE_LATENCY + LINK_STAGES + 1 + RESULT_WORDS;
  localparam int OUTPUT_ENTRIES = (ADMIT_TO_RESULT + SLOT_CYCLES - 1) / SLOT_CYCLES + 3;
  localparam int DRAIN_CYCLES = ADMIT_TO_RESULT + SLOT_CYCLES;
  localparam int BYPASS_LIMIT = MAX_WIDTH + 2 + OUTPUT_ENTRIES;

  logic       rst_n_q;
  logic [7:0] width_q;
  logic       left_edge_q;
  logic       right_edge_q;
  logic [2:0] unit_q;
  logic [2:0] weight_unit_q;

  logic [1023:0] head_data;
  logic [2:0]    head_count;
  logic          head_weight;
  logic          head_last;
  logic [2:0]    head_unit;
  logic          head_release;
  logic          input_busy;

  logic          credit_free;
  logic          output_idle;
  logic          reserve;
  logic          reserve_last;
  logic          slot_start;
  logic          bypass_write;
  logic          bypass_read;
  logic [1:0]    bypass_bank;
  logic [127:0]  bypass_data;

  logic          tag_load;
  logic [31:0]   tag;
  logic          pixel_load;
  logic          pixel_zero;
  logic [1:0]    pixel_word;
  logic          weight_header_load;
  logic          weight_data_load;
  logic [1:0]    weight_tile;
  logic [31:0]   weight_header;
  logic [1:0]    weight_beat;
  logic [2:0]    weight_word;
  logic          admit_busy;
  logic          feed_busy;

  logic [TILES-1:0][31:0] feed_data;
  logic [TILES-1:0]       feed_valid;
  logic [TILES-1:0]       feed_start;
  logic [TILES-1:0]       feed_weight;

  // Reset and settings registers
  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
    width_q <= cfg_width;
    left_edge_q <= cfg_left_edge;
    right_edge_q <= cfg_right_edge;
    unit_q <= cfg_unit;
    weight_unit_q <= cfg_weight_unit;
  end

  // Input
  stream_input u_input (
    .clk           (core_clk),
    .rst_n         (rst_n_q),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_weight (s_axis_tuser[0]),
    .weight_unit   (weight_unit_q),
    .head_data     (head_data),
    .head_count    (head_count),
    .head_weight   (head_weight),
    .head_last     (head_last),
    .head_unit     (head_unit),
    .head_release  (head_release),
    .busy          (input_busy)
  );

  // Admission
  stream_admit #(
    .DRAIN_CYCLES (DRAIN_CYCLES)
  ) u_admit (
    .clk                (core_clk),
    .rst_n              (rst_n_q),
    .cfg_width          (width_q),
    .cfg_left_edge      (left_edge_q),
    .cfg_right_edge     (right_edge_q),
    .cfg_unit           (unit_q),
    .head_count         (head_count),
    .head_weight        (head_weight),
    .head_last          (head_last),
    .head_unit          (head_unit),
    .head_release       (head_release),
    .credit_free        (credit_free),
    .output_idle        (output_idle),
    .reserve            (reserve),
    .reserve_last       (reserve_last),
    .slot_start         (slot_start),
    .bypass_write       (bypass_write),
    .tag_load           (tag_load),
    .tag                (tag),
    .pixel_load         (pixel_load),
    .pixel_zero         (pixel_zero),
    .pixel_word         (pixel_word),
    .weight_header_load (weight_header_load),
    .weight_data_load   (weight_data_load),
    .weight_tile        (weight_tile),
    .weight_header      (weight_header),
    .weight_beat        (weight_beat),
    .weight_word        (weight_word),
    .status_strip_open  (status_strip_open),
    .status_weight_load (status_weight_load),
    .weight_done        (status_weight_done),
    .busy               (admit_busy)
  );

  // Feed links
  stream_feed u_feed (
    .clk                (core_clk),
    .rst_n              (rst_n_q),
    .head_data          (head_data),
    .tag_load           (tag_load),
    .tag                (tag),
    .pixel_load         (pixel_load),
    .pixel_zero         (pixel_zero),
    .pixel_word         (pixel_word),
    .weight_header_load (weight_header_load),
    .weight_data_load   (weight_data_load),
    .weight_tile        (weight_tile),
    .weight_header      (weight_header),
    .weight_beat        (weight_beat),
    .weight_word        (weight_word),
    .feed_data          (feed_data),
    .feed_valid         (feed_valid),
    .feed_start         (feed_start),
    .feed_weight        (feed_weight),
    .busy               (feed_busy)
  );

  assign feed0_data = feed_data[0];
  assign feed0_valid = feed_valid[0];
  assign feed0_start = feed_start[0];
  assign feed0_weight = feed_weight[0];
  assign feed1_data = feed_data[1];
  assign feed1_valid = feed_valid[1];
  assign feed1_start = feed_start[1];
  assign feed1_weight = feed_weight[1];
  assign feed2_data = feed_data[2];
  assign feed2_valid = feed_valid[2];
  assign feed2_start = feed_start[2];
  assign feed2_weight = feed_weight[2];
  assign feed3_data = feed_data[3];
  assign feed3_valid = feed_valid[3];
  assign feed3_start = feed_start[3];
  assign feed3_weight = feed_weight[3];

  // Bypass delay
  // We write from the head of the input buffer, which keeps the pixel until its last feed word.
  stream_bypass #(
    .OCCUPANCY_LIMIT (BYPASS_LIMIT)
  ) u_bypass (
    .clk           (core_clk),
    .rst_n         (rst_n_q),
    .write_request (bypass_write),
    .write_data    (head_data[511:0]),
    .read_enable   (bypass_read),
    .read_bank     (bypass_bank),
    .read_data     (bypass_data)
  );

  // Results and output stream
  stream_output #(
    .ENTRIES (OUTPUT_ENTRIES)
  ) u_output (
    .clk           (core_clk),
    .rst_n         (rst_n_q),
    .result_data   ({result3_data, result2_data, result1_data, result0_data}),
    .result_valid  ({result3_valid, result2_valid, result1_valid, result0_valid}),
    .result_start  ({result3_start, result2_start, result1_start, result0_start}),
    .reserve       (reserve),
    .reserve_last  (reserve_last),
    .slot_start    (slot_start),
    .credit_free   (credit_free),
    .output_idle   (output_idle),
    .read_enable   (bypass_read),
    .read_bank     (bypass_bank),
    .read_data     (bypass_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .output_held   (output_held)
  );

  // Busy
  always_ff @(posedge core_clk) begin
    if (!rst_n_q) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= input_busy | admit_busy | feed_busy | !output_idle;
    end
  end

  assign scan_out = '0;

endmodule
