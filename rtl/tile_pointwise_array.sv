// A pointwise stage holds the 16 input bytes of a pixel for a slot and computes
// CHANNELS_PER_CYCLE outputs a cycle with the weights of the current word. The requantization
// fields come from the depthwise word of the same read, and we carry them and the output index
// along with the sums into the stage output register.
module tile_pointwise_array
  import engine_pkg::*;
#(
  parameter int FIELD_BYTE = 22,
  parameter int SHIFT_LSB = 0
) (
  input  logic                           clk,
  input  logic                           operand_load,
  input  logic [127:0]                   operand_data,
  input  logic [$clog2(SLOT_CYCLES)-1:0] index,
  input  logic [255:0]                   weight_word,
  input  logic [255:0]                   field_word,
  output logic [127:0]                   result
);

  localparam int INDEX_BITS = $clog2(SLOT_CYCLES);
  localparam int INPUTS = 16;
  localparam int GROUPS = 4;
  localparam int FIELD_DELAY = 3;
  localparam int WRITE_DELAY = 6;

  logic [127:0]          operand;
  logic [4:0]            shift [FIELD_DELAY];
  logic [INDEX_BITS-1:0] index_pipe [WRITE_DELAY];
  logic [6:0]            value [CHANNELS_PER_CYCLE];

  // Operand register
  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand <= operand_data;
    end
  end

  // Shift and output index
  always_ff @(posedge clk) begin
    shift[0] <= field_word[240 + SHIFT_LSB +: 5];
    for (int stage = 1; stage < FIELD_DELAY; stage++) begin
      shift[stage] <= shift[stage - 1];
    end

    index_pipe[0] <= index;
    for (int stage = 1; stage < WRITE_DELAY; stage++) begin
      index_pipe[stage] <= index_pipe[stage - 1];
    end
  end

  for (genvar channel = 0; channel < CHANNELS_PER_CYCLE; channel++) begin : g_channel
    logic               half;
    logic [127:0]       weights;
    logic signed [15:0] product [INPUTS];
    logic signed [17:0] partial [GROUPS];
    logic signed [19:0] sum;
    logic [7:0]         multiplier [FIELD_DELAY];
    logic [7:0]         bias [FIELD_DELAY];

    // Output 2w or 2w + 1 of the word
    if (CHANNELS_PER_CYCLE == 2) begin : g_pair
      assign half = 1'(channel);
    end else begin : g_single
      assign half = index[0];
    end

    assign weights = half ? weight_word[255:128] : weight_word[127:0];

    // Products
    always_ff @(posedge clk) begin
      for (int input_byte = 0; input_byte < INPUTS; input_byte++) begin
        product[input_byte] <= $signed(operand[8*input_byte +: 8]) * $signed(weights[8*input_byte +: 8]);
      end
    end

    // Adder tree
    always_ff @(posedge clk) begin
      for (int group = 0; group < GROUPS; group++) begin
        partial[group] <= 18'(product[4*group]) + 18'(product[4*group + 1])
                          + 18'(product[4*group + 2]) + 18'(product[4*group + 3]);
      end
      sum <= 20'(partial[0]) + 20'(partial[1]) + 20'(partial[2]) + 20'(partial[3]);
    end

    // Requantization fields
    always_ff @(posedge clk) begin
      multiplier[0] <= field_word[8*(FIELD_BYTE + 2*half) +: 8];
      bias[0] <= field_word[8*(FIELD_BYTE + 2*half + 1) +: 8];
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

  // Stage output register
  // We write each byte under a decoded index rather than at an offset computed from the index.
  // Yosys reads a write at a variable offset as a shift by a negative amount, and Verilator
  // evaluates that shift as none, so a simulation of Yosys's reading loses the results.
  always_ff @(posedge clk) begin
    for (int step = 0; step < SLOT_CYCLES; step++) begin
      if (index_pipe[WRITE_DELAY - 1] == INDEX_BITS'(step)) begin
        for (int channel = 0; channel < CHANNELS_PER_CYCLE; channel++) begin
          result[8*(CHANNELS_PER_CYCLE*step + channel) +: 8] <= {1'b0, value[channel]};
        end
      end
    end
  end

endmodule
