// Shuffle engine reference model for the bench, bit for bit as model/shuffle_model.py
package shuffle_ref_pkg;

  localparam int TILES = 4;
  localparam int UNITS = 8;
  localparam int LOAD_BEATS = 96;

  typedef logic [255:0] beat_t;
  typedef logic [1023:0] pixel_t;
  typedef logic [511:0] shuffled_t;

  function automatic int requantize(int acc, int multiplier, int bias, int shift);
    longint scaled;
    scaled = longint'(acc) * longint'(multiplier);
    if (shift != 0) begin
      scaled = scaled + (longint'(1) <<< (shift - 1));
    end
    scaled = (scaled >>> shift) + longint'(bias);
    if (scaled < 0) begin
      return 0;
    end
    if (scaled > 127) begin
      return 127;
    end
    return int'(scaled);
  endfunction

  function automatic int signed_byte(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int unsigned_byte(logic [7:0] value);
    return int'({24'd0, value});
  endfunction

  // We draw stimulus from our own xorshift source, so that every simulator gives the same beats for a seed.
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % unsigned'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int i = 0; i < 8; i++) begin
        value[32 * i +: 32] = next();
      end
      return value;
    endfunction

    function pixel_t pixel();
      pixel_t value;
      for (int i = 0; i < 32; i++) begin
        value[32 * i +: 32] = next();
      end
      return value;
    endfunction
  endclass

  // Decoded unit weights
  class unit_weights;
    beat_t words [LOAD_BEATS];
    int pointwise1 [TILES][16][16];
    int pointwise2 [TILES][16][16];
    int taps [TILES][16][9];
    int depthwise_multiplier [TILES][16];
    int depthwise_bias [TILES][16];
    int depthwise_shift [TILES][16];
    int first_multiplier [TILES][16];
    int first_bias [TILES][16];
    int first_shift [TILES][16];
    int second_multiplier [TILES][16];
    int second_bias [TILES][16];
    int second_shift [TILES][16];

    function void decode(beat_t load [LOAD_BEATS]);
      beat_t pointwise_word;
      beat_t depthwise_word;
      beat_t second_word;
      logic [15:0] shifts;
      int half;
      words = load;
      for (int tile = 0; tile < TILES; tile++) begin
        for (int w = 0; w < 8; w++) begin
          pointwise_word = words[24 * tile + w];
          depthwise_word = words[24 * tile + 8 + w];
          second_word = words[24 * tile + 16 + w];
          shifts = depthwise_word[240 +: 16];
          for (int channel = 2 * w; channel < 2 * w + 2; channel++) begin
            half = channel - 2 * w;
            for (int i = 0; i < 16; i++) begin
              pointwise1[tile][channel][i] = signed_byte(pointwise_word[8 * (16 * half + i) +: 8]);
              pointwise2[tile][channel][i] = signed_byte(second_word[8 * (16 * half + i) +: 8]);
            end
            for (int tap = 0; tap < 9; tap++) begin
              taps[tile][channel][tap] = signed_byte(depthwise_word[8 * (9 * half + tap) +: 8]);
            end
            depthwise_multiplier[tile][channel] = unsigned_byte(depthwise_word[8 * (18 + 2 * half) +: 8]);
            depthwise_bias[tile][channel] = signed_byte(depthwise_word[8 * (19 + 2 * half) +: 8]);
            first_multiplier[tile][channel] = unsigned_byte(depthwise_word[8 * (22 + 2 * half) +: 8]);
            first_bias[tile][channel] = signed_byte(depthwise_word[8 * (23 + 2 * half) +: 8]);
            second_multiplier[tile][channel] = unsigned_byte(depthwise_word[8 * (26 + 2 * half) +: 8]);
            second_bias[tile][channel] = signed_byte(depthwise_word[8 * (27 + 2 * half) +: 8]);
            first_shift[tile][channel] = int'(shifts[4:0]);
            depthwise_shift[tile][channel] = int'(shifts[9:5]);
            second_shift[tile][channel] = int'(shifts[14:10]);
          end
        end
      end
    endfunction

    // First stage and shuffle
    // Byte 16k + q of the result is depthwise position q of tile k.
    function shuffled_t first_stage(pixel_t pixel);
      shuffled_t result;
      int acc;
      int position;
      result = '0;
      for (int group = 0; group < TILES; group++) begin
        for (int output_channel = 0; output_channel < 16; output_channel++) begin
          acc = 0;
          for (int i = 0; i < 16; i++) begin
            acc += signed_byte(pixel[8 * (64 + 16 * group + i) +: 8]) * pointwise1[group][output_channel][i];
          end
          position = 4 * output_channel + group;
          result[8 * position +: 8] = 8'(requantize(acc, first_multiplier[group][output_channel],
                                                    first_bias[group][output_channel], first_shift[group][output_channel]));
        end
      end
      return result;
    endfunction

    // Whole strip
    function void run_strip(pixel_t pixels [], int width, int height, bit left_edge, bit right_edge, output pixel_t outputs []);
      shuffled_t shuffled [];
      int columns;
      int row;
      int column;
      int acc;
      int depthwise [TILES][16];
      int branch;
      int channel;
      logic [7:0] source;
      pixel_t result;

      columns = width + 2;
      shuffled = new[height * columns];
      for (int i = 0; i < height * columns; i++) begin
        shuffled[i] = first_stage(pixels[i]);
      end

      outputs = new[height * width];
      for (int r = 0; r < height; r++) begin
        for (int c = 1; c <= width; c++) begin

          // Depthwise stage with zero padding
          for (int tile = 0; tile < TILES; tile++) begin
            for (int q = 0; q < 16; q++) begin
              acc = 0;
              for (int ky = 0; ky < 3; ky++) begin
                for (int kx = 0; kx < 3; kx++) begin
                  row = r + ky - 1;
                  column = c + kx - 1;
                  if (row < 0 || row >= height || (column == 0 && left_edge) || (column == width + 1 && right_edge)) begin
                    source = 8'd0;
                  end else begin
                    source = shuffled[row * columns + column][8 * (16 * tile + q) +: 8];
                  end
                  acc += taps[tile][q][3 * ky + kx] * unsigned_byte(source);
                end
              end
              depthwise[tile][q] = requantize(acc, depthwise_multiplier[tile][q], depthwise_bias[tile][q], depthwise_shift[tile][q]);
            end
          end

          // Second stage and shuffle
          for (int tile = 0; tile < TILES; tile++) begin
            for (int o = 0; o < 16; o++) begin
              acc = 0;
              for (int q = 0; q < 16; q++) begin
                acc += depthwise[tile][q] * pointwise2[tile][o][q];
              end
              branch = requantize(acc, second_multiplier[tile][o], second_bias[tile][o], second_shift[tile][o]);
              channel = 16 * tile + o;
              result[8 * (2 * channel) +: 8] = pixels[r * columns + c][8 * channel +: 8];
              result[8 * (2 * channel + 1) +: 8] = 8'(branch);
            end
          end
          outputs[r * width + c - 1] = result;
        end
      end
    endfunction
  endclass

endpackage
