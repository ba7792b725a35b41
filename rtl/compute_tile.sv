// The compute tile runs one group of the branch, from the first pointwise stage through the
// exchange and the depthwise window to the second pointwise stage. Every stage takes one pixel
// a slot and one channel group a cycle, all at the same phase of the slot, so the three weight
// memories are read together once a cycle and each stage takes its fields from that read. Each
// slot tag restarts the phase counter, which keeps the four tiles in lockstep.
module compute_tile
  import engine_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [31:0]            feed_data,
  input  logic                   feed_valid,
  input  logic                   feed_start,
  input  logic                   feed_weight,
  output logic [31:0]            result_data,
  output logic                   result_valid,
  output logic                   result_start,
  output logic [127:0]           exchange_out_data,
  output logic                   exchange_out_valid,
  input  logic [127:0]           exchange_in_data,
  input  logic                   exchange_in_valid,
  // Scan is inserted by the flow, so the test pins have no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  // Cycles from a stage's operands to its output register
  localparam int POINTWISE_DEPTH = 7;
  localparam int DEPTHWISE_DEPTH = 8;

  // Slot schedule in cycles after the tag word is on feed_data
  localparam int POINTWISE1_START = 6;
  localparam int EXCHANGE_LOAD = POINTWISE1_START + POINTWISE_DEPTH + SLOT_CYCLES - 1;
  localparam int EXCHANGE_ARRIVAL = EXCHANGE_LOAD + 3;
  localparam int DEPTHWISE_SLOTS = (EXCHANGE_ARRIVAL + 4 - POINTWISE1_START + SLOT_CYCLES - 1) / SLOT_CYCLES;
  localparam int DEPTHWISE_START = POINTWISE1_START + SLOT_CYCLES * DEPTHWISE_SLOTS;
  localparam int DEPTHWISE_ALIGN = (SLOT_CYCLES - DEPTHWISE_DEPTH % SLOT_CYCLES) % SLOT_CYCLES;
  localparam int POINTWISE2_START = DEPTHWISE_START + DEPTHWISE_DEPTH + DEPTHWISE_ALIGN + SLOT_CYCLES;
  localparam int RESULT_LOAD = POINTWISE2_START + POINTWISE_DEPTH + SLOT_CYCLES - 4;

  // The window must shift while the line-buffer write register still holds its word
  if (DEPTHWISE_START > EXCHANGE_ARRIVAL + SLOT_CYCLES + 1) begin : g_window_check
    $fatal(1, "depthwise start misses the line-buffer write register");
  end

  if (RESULT_LOAD + 1 != TILE_LATENCY) begin : g_latency_check
    $fatal(1, "TILE_LATENCY differs from the tile schedule");
  end

  logic                           reset_n;

  logic                           tag_valid;
  logic [7:0]                     tag_width;
  logic [2:0]                     tag_unit;
  logic                           tag_left_edge;
  logic                           tag_right_edge;
  logic                           tag_first_row;
  logic                           tag_pad;
  logic [7:0]                     tag_column;
  logic                           pixel_load;
  logic [127:0]                   pixel;
  logic                           write_request;
  logic [1:0]                     write_memory;
  logic [5:0]                     write_address;
  logic [255:0]                   write_data;

  logic [$clog2(SLOT_CYCLES)-1:0] stage_index;
  logic                           read_enable;
  logic [5:0]                     read_address;
  logic                           advance;
  logic                           exchange_load;
  logic [7:0]                     arrival_width;
  logic                           arrival_left_edge;
  logic                           arrival_right_edge;
  logic                           arrival_first_row;
  logic                           arrival_pad;
  logic [7:0]                     arrival_column;
  logic                           line_read;
  logic                           result_load;

  logic [255:0]                   pointwise1_word;
  logic [255:0]                   depthwise_word;
  logic [255:0]                   pointwise2_word;

  logic [127:0]                   pointwise1_result;
  logic [127:0]                   arrival_data;
  logic                           arrival_valid;

  logic                           window_shift;
  logic [127:0]                   column_top;
  logic [127:0]                   column_middle;
  logic [127:0]                   column_bottom;
  logic                           zero_top;
  logic                           zero_middle;
  logic                           zero_bottom;
  logic                           window_produce;
  logic [2:0][2:0][127:0]         window;

  logic [127:0]                   depthwise_result;
  logic [127:0]                   pointwise2_result;

  // Reset register
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // Feed link
  tile_feed_receiver u_feed_receiver (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .feed_data      (feed_data),
    .feed_valid     (feed_valid),
    .feed_start     (feed_start),
    .feed_weight    (feed_weight),
    .tag_valid      (tag_valid),
    .tag_width      (tag_width),
    .tag_unit       (tag_unit),
    .tag_left_edge  (tag_left_edge),
    .tag_right_edge (tag_right_edge),
    .tag_first_row  (tag_first_row),
    .tag_pad        (tag_pad),
    .tag_column     (tag_column),
    .pixel_load     (pixel_load),
    .pixel          (pixel),
    .write_request  (write_request),
    .write_memory   (write_memory),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // Slot schedule
  tile_slot_control #(
    .POINTWISE1_START (POINTWISE1_START),
    .EXCHANGE_LOAD    (EXCHANGE_LOAD),
    .EXCHANGE_ARRIVAL (EXCHANGE_ARRIVAL),
    .DEPTHWISE_START  (DEPTHWISE_START),
    .POINTWISE2_START (POINTWISE2_START),
    .RESULT_LOAD      (RESULT_LOAD)
  ) u_slot_control (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .tag_valid          (tag_valid),
    .tag_width          (tag_width),
    .tag_unit           (tag_unit),
    .tag_left_edge      (tag_left_edge),
    .tag_right_edge     (tag_right_edge),
    .tag_first_row      (tag_first_row),
    .tag_pad            (tag_pad),
    .tag_column         (tag_column),
    .window_produce     (window_produce),
    .stage_index        (stage_index),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .advance            (advance),
    .exchange_load      (exchange_load),
    .arrival_width      (arrival_width),
    .arrival_left_edge  (arrival_left_edge),
    .arrival_right_edge (arrival_right_edge),
    .arrival_first_row  (arrival_first_row),
    .arrival_pad        (arrival_pad),
    .arrival_column     (arrival_column),
    .line_read          (line_read),
    .result_load        (result_load)
  );

  // Weights
  tile_weight_memories u_weight_memories (
    .clk             (core_clk),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .write_request   (write_request),
    .write_memory    (write_memory),
    .write_address   (write_address),
    .write_data      (write_data),
    .pointwise1_word (pointwise1_word),
    .depthwise_word  (depthwise_word),
    .pointwise2_word (pointwise2_word)
  );

  // First pointwise stage
  tile_pointwise_array #(
    .FIELD_BYTE (22),
    .SHIFT_LSB  (0)
  ) u_pointwise1 (
    .clk          (core_clk),
    .operand_load (pixel_load),
    .operand_data (pixel),
    .index        (stage_index),
    .weight_word  (pointwise1_word),
    .field_word   (depthwise_word),
    .result       (pointwise1_result)
  );

  // Exchange
  tile_exchange u_exchange (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .load               (exchange_load),
    .pointwise_result   (pointwise1_result),
    .exchange_out_data  (exchange_out_data),
    .exchange_out_valid (exchange_out_valid),
    .exchange_in_data   (exchange_in_data),
    .exchange_in_valid  (exchange_in_valid),
    .arrival_data       (arrival_data),
    .arrival_valid      (arrival_valid)
  );

  // Line buffers and window
  tile_line_buffers u_line_buffers (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .arrival_valid      (arrival_valid),
    .arrival_data       (arrival_data),
    .arrival_width      (arrival_width),
    .arrival_left_edge  (arrival_left_edge),
    .arrival_right_edge (arrival_right_edge),
    .arrival_first_row  (arrival_first_row),
    .arrival_pad        (arrival_pad),
    .arrival_column     (arrival_column),
    .read               (line_read),
    .advance            (advance),
    .shift              (window_shift),
    .top                (column_top),
    .middle             (column_middle),
    .bottom             (column_bottom),
    .zero_top           (zero_top),
    .zero_middle        (zero_middle),
    .zero_bottom        (zero_bottom),
    .produce            (window_produce)
  );

  tile_window u_window (
    .clk         (core_clk),
    .shift       (window_shift),
    .top         (column_top),
    .middle      (column_middle),
    .bottom      (column_bottom),
    .zero_top    (zero_top),
    .zero_middle (zero_middle),
    .zero_bottom (zero_bottom),
    .window      (window)
  );

  // Depthwise stage
  tile_depthwise_unit #(
    .ALIGN (DEPTHWISE_ALIGN)
  ) u_depthwise (
    .clk      (core_clk),
    .window   (window),
    .index    (stage_index),
    .tap_word (depthwise_word),
    .result   (depthwise_result)
  );

  // Second pointwise stage, loaded at the slot boundary after the last depthwise result
  tile_pointwise_array #(
    .FIELD_BYTE (26),
    .SHIFT_LSB  (10)
  ) u_pointwise2 (
    .clk          (core_clk),
    .operand_load (advance),
    .operand_data (depthwise_result),
    .index        (stage_index),
    .weight_word  (pointwise2_word),
    .field_word   (depthwise_word),
    .result       (pointwise2_result)
  );

  // Result link
  tile_result_sender u_result_sender (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .load             (result_load),
    .pointwise_result (pointwise2_result),
    .result_data      (result_data),
    .result_valid     (result_valid),
    .result_start     (result_start)
  );

endmodule
