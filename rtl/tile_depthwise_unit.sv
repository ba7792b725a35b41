// The depthwise stage applies 3x3 taps to the window, which holds still for a slot, for
// CHANNELS_PER_CYCLE positions a cycle. We register the window bytes and taps of a position ahead
// of the multipliers, since the select on the index takes about a third of the cycle. Each
// result is held ALIGN cycles more, so that the last result of a slot lands just before the slot
// boundary and the second pointwise stage can load all 16 at once.
module tile_depthwise_unit
  import engine_pkg::*;
#(
  parameter int ALIGN = 0
) (
  input  logic                           clk,
  input  logic [2:0][2:0][127:0]         window,
  input  logic [$clog2(SLOT_CYCLES)-1:0] index,
  input  logic [255:0]                   tap_word,
  output logic [127:0]                   result
);

  localparam int INDEX_BITS = $clog2(SLOT_CYCLES);
  localparam int TAPS = 9;
  localparam int GROUPS = 3;
  localparam int FIELD_BYTE = 18;
  localparam int SHIFT_LSB = 5;
  localparam int FIELD_DELAY = 4;
  localparam int WRITE_DELAY = 7 + ALIGN;

  logic [4:0]                         shift [FIELD_DELAY];
  logic [INDEX_BITS-1:0]              index_pipe [WRITE_DELAY];
  logic [CHANNELS_PER_CYCLE-1:0][6:0] value;
  logic [CHANNELS_PER_CYCLE-1:0][6:0] aligned_value;

  // Shift and output index
  always_ff @(posedge clk) begin
    shift[0] <= tap_word[240 + SHIFT_LSB +: 5];
    for (int stage = 1; stage < FIELD_DELAY; stage++) begin
      shift[stage] <= shift[stage - 1];
    end

    index_pipe[0] <= index;
    for (int stage = 1; stage < WRITE_DELAY; stage++) begin
      index_pipe[stage] <= index_pipe[stage - 1];
    end
  end

  for (genvar channel = 0; channel < CHANNELS_PER_CYCLE; channel++) begin : g_channel
    logic                  half;
    logic [3:0]            position;
    logic [71:0]           taps;
    logic [7:0]            operand [TAPS];
    logic [71:0]           weights;
    logic signed [15:0]    product [TAPS];
    logic signed [17:0]    partial [GROUPS];
    logic signed [19:0]    sum;
    logic [7:0]            multiplier [FIELD_DELAY];
    logic [7:0]            bias [FIELD_DELAY];

    // Position 2w or 2w + 1 of the word
    if (CHANNELS_PER_CYCLE == 2) begin : g_pair
      assign half = 1'(channel);
      assign position = {index, half};
    end else begin : g_single
      assign half = index[0];
      assign position = index;
    end

    assign taps = half ? tap_word[143:72] : tap_word[71:0];

    // Window bytes and taps of the position, tap 3ky + kx on window column kx and row ky
    always_ff @(posedge clk) begin
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < 3; column++) begin
          operand[3*row + column] <= window[column][row][8*position +: 8];
        end
      end
      weights <= taps;
    end

    // Products
    always_ff @(posedge clk) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        product[tap] <= $signed(operand[tap]) * $signed(weights[8*tap +: 8]);
      end
    end

    // Adder tree
    always_ff @(posedge clk) begin
      for (int group = 0; group < GROUPS; group++) begin
        partial[group] <= 18'(product[3*group]) + 18'(product[3*group + 1]) + 18'(product[3*group + 2]);
      end
      sum <= 20'(partial[0]) + 20'(partial[1]) + 20'(partial[2]);
    end

    // Requantization fields
    always_ff @(posedge clk) begin
      multiplier[0] <= tap_word[8*(FIELD_BYTE + 2*half) +: 8];
      bias[0] <= tap_word[8*(FIELD_BYTE + 2*half + 1) +: 8];
      for (int stage = 1; stage < FIELD_DELAY; stage++) begin
        multiplier[stage] <= multiplier[stage - 1];
        bias[stage] <= bias[stage - 1];
      end
    end

    tile_requantizer u_requantizer (
      .clk        (clk),
      .sum        (sum),
      .multiplier (multiplier[FIELD_DELAY - 1]),
      .shift      (shift[FIELD_DELAY - 1]),
      .bias       (bias[FIELD_DELAY - 1]),
      .result     (value[channel])
    );
  end

  // Phase alignment
  if (ALIGN == 0) begin : g_direct
    assign aligned_value = value;
  end else begin : g_delayed
    logic [CHANNELS_PER_CYCLE-1:0][6:0] aligned [ALIGN];

    always_ff @(posedge clk) begin
      aligned[0] <= value;
      for (int stage = 1; stage < ALIGN; stage++) begin
        aligned[stage] <= aligned[stage - 1];
      end
    end

    assign aligned_value = aligned[ALIGN - 1];
  end

  // Stage output register
  // We write each byte under a decoded index rather than at an offset computed from the index.
  // Yosys reads a write at a variable offset as a shift by a negative amount, and Verilator
  // evaluates that shift as none, so a simulation of Yosys's reading loses the results.
  always_ff @(posedge clk) begin
    for (int step = 0; step < SLOT_CYCLES; step++) begin
      if (index_pipe[WRITE_DELAY - 1] == INDEX_BITS'(step)) begin
        for (int channel = 0; channel < CHANNELS_PER_CYCLE; channel++) begin
          result[8*(CHANNELS_PER_CYCLE*step + channel) +: 8] <= {1'b0, aligned_value[channel]};
        end
      end
    end
  end

endmodule
