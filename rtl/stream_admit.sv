// Slot admission and weight load sequencing of the stream unit. A free-running counter marks the
// first cycle of every slot, where we admit at most one pixel or padding slot, and only when the
// whole pixel is in the input buffer and, if the slot releases an output, a credit is free.
// After a strip's last row the next strip's first row takes the place of the padding row when it
// is already waiting with the same width and unit, and a strip of another shape or a weight load
// waits until the branch has drained. Weight beats leave as a header and eight data words each.
module stream_admit
  import engine_pkg::*;
#(
  parameter int DRAIN_CYCLES = 80
) (
  input  logic        clk,
  input  logic        rst_n,

  // Settings
  input  logic [7:0]  cfg_width,
  input  logic        cfg_left_edge,
  input  logic        cfg_right_edge,
  input  logic [2:0]  cfg_unit,

  // Input buffer head
  input  logic [2:0]  head_count,
  input  logic        head_weight,
  input  logic        head_last,
  input  logic [2:0]  head_unit,
  output logic        head_release,

  // Output side
  input  logic        credit_free,
  input  logic        output_idle,
  output logic        reserve,
  output logic        reserve_last,
  output logic        slot_start,
  output logic        bypass_write,

  // Feed control
  output logic        tag_load,
  output logic [31:0] tag,
  output logic        pixel_load,
  output logic        pixel_zero,
  output logic [1:0]  pixel_word,
  output logic        weight_header_load,
  output logic        weight_data_load,
  output logic [1:0]  weight_tile,
  output logic [31:0] weight_header,
  output logic [1:0]  weight_beat,
  output logic [2:0]  weight_word,

  // Status
  output logic        status_strip_open,
  output logic        status_weight_load,
  output logic        weight_done,
  output logic        busy
);

  localparam int SLOT_BITS = $clog2(SLOT_CYCLES);
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  logic [SLOT_BITS-1:0]  slot_count;
  logic [DRAIN_BITS-1:0] drain_count;
  logic                  drained;

  logic       strip_open;
  logic       strip_open_next;
  logic       pad_row;
  logic [7:0] column;
  logic       first_row;
  logic       above_real;
  logic       above_last;
  logic [7:0] strip_width;
  logic [7:0] last_column;
  logic [2:0] strip_unit;
  logic       strip_left_edge;
  logic       strip_right_edge;

  logic       sending;
  logic       sending_pad;
  logic [1:0] sending_word;

  logic       weight_load;
  logic       weight_load_next;
  logic       load_sending;
  logic [2:0] load_data_word;
  logic [1:0] load_tile;
  logic [1:0] load_memory;
  logic [2:0] load_word;
  logic [2:0] load_unit;

  logic       pixel_ready;
  logic       next_pixel;
  logic       same_shape;
  logic       branch_empty;
  logic       column_last;
  logic       releases;
  logic       can_release;
  logic       admit_pixel;
  logic       admit_pad;
  logic       admit;
  logic       start_strip;
  logic       row_end;
  logic       start_load;
  logic       load_last_word;
  logic       load_last_beat;
  logic       load_done;

  strip_tag_t     tag_fields;
  weight_header_t header_fields;

  // Slot counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else if (slot_count == SLOT_BITS'(SLOT_CYCLES - 1)) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 1'b1;
    end
  end

  assign slot_start = slot_count == '0;

  // Admission decision
  assign pixel_ready = head_count == 3'd4;
  assign next_pixel = pixel_ready & !head_weight;
  assign branch_empty = drained && output_idle;
  assign column_last = column == last_column;
  assign releases = above_real && (column[7:1] != 7'd0);
  assign can_release = !releases || credit_free;

  always_comb begin
    admit_pixel = 1'b0;
    admit_pad = 1'b0;
    start_strip = 1'b0;
    if (slot_start && !weight_load) begin
      if (strip_open) begin
        admit_pixel = pixel_ready && can_release;
      end else if (pad_row) begin
        if (column == 8'd0 && next_pixel && same_shape) begin
          admit_pixel = 1'b1;
          start_strip = 1'b1;
        end else begin
          admit_pad = can_release;
        end
      end else if (next_pixel && (same_shape || branch_empty)) begin
        admit_pixel = 1'b1;
        start_strip = 1'b1;
      end
    end
  end

  assign admit = admit_pixel | admit_pad;
  assign row_end = admit && !start_strip && column_last;
  assign start_load = !weight_load && !strip_open && !pad_row && (head_count != 3'd0) && head_weight && branch_empty;

  // Strip tag
  always_comb begin
    tag_fields = '0;
    tag_fields.width = start_strip ? cfg_width : strip_width;
    tag_fields.unit = start_strip ? cfg_unit : strip_unit;
    tag_fields.left_edge = start_strip ? cfg_left_edge : strip_left_edge;
    tag_fields.right_edge = start_strip ? cfg_right_edge : strip_right_edge;
    tag_fields.first_row = start_strip | (admit_pixel & first_row);
    tag_fields.pad = admit_pad;
    tag_fields.column = column;
  end

  assign tag = tag_fields;
  assign tag_load = admit;

  // Strip and row state
  // The status port has its own copy of strip_open, and of weight_load below, so that the
  // register driving the pin carries no internal load.
  assign strip_open_next = start_strip | (strip_open & !(row_end & admit_pixel & head_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_open <= 1'b0;
      status_strip_open <= 1'b0;
    end else begin
      strip_open <= strip_open_next;
      status_strip_open <= strip_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_row <= 1'b0;
      column <= 8'd0;
      first_row <= 1'b0;
      above_real <= 1'b0;
      above_last <= 1'b0;
      strip_width <= 8'd0;
    end else begin
      if (start_strip) begin
        pad_row <= 1'b0;
        first_row <= 1'b1;
        strip_width <= cfg_width;
      end
      if (admit) begin
        column <= row_end ? 8'd0 : column + 8'd1;
      end
      if (row_end && admit_pixel) begin
        first_row <= 1'b0;
        above_real <= 1'b1;
        above_last <= head_last;
      end
      if (row_end && admit_pixel && head_last) begin
        pad_row <= 1'b1;
      end
      if (row_end && admit_pad) begin
        pad_row <= 1'b0;
        above_real <= 1'b0;
        above_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_strip) begin
      last_column <= cfg_width + 8'd1;
      strip_unit <= cfg_unit;
      strip_left_edge <= cfg_left_edge;
      strip_right_edge <= cfg_right_edge;
    end
  end

  // Both sides of the shape compare change at most once a strip, so we register it. The stale
  // cycle after a strip starts falls long before the next slot that reads it.
  always_ff @(posedge clk) begin
    same_shape <= (cfg_width == strip_width) && (cfg_unit == strip_unit);
  end

  // Drain timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      drained <= 1'b1;
    end else if (admit) begin
      drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
      drained <= 1'b0;
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 1'b1;
      drained <= drain_count == DRAIN_BITS'(1);
    end
  end

  // Slot words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (admit) begin
      sending <= 1'b1;
    end else if (sending && sending_word == 2'(SLOT_WORDS - 2)) begin
      sending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      sending_pad <= admit_pad;
      sending_word <= 2'd0;
    end else if (sending) begin
      sending_word <= sending_word + 2'd1;
    end
  end

  assign pixel_load = sending;
  assign pixel_zero = sending_pad;
  assign pixel_word = sending_word;

  // Reservation and bypass write
  assign reserve = admit && releases;
  assign reserve_last = above_last && column_last;
  assign bypass_write = admit_pixel && (column != 8'd0) && !column_last;

  // Weight load
  assign weight_header_load = weight_load && !load_sending && (head_count > {1'b0, load_word[1:0]});
  assign weight_data_load = weight_load && load_sending;
  assign load_last_word = load_data_word == 3'(WEIGHT_WORDS - 2);
  assign load_last_beat = (load_tile == 2'd3) && (load_memory == MEMORY_POINTWISE2) && (load_word == 3'd7);

  assign weight_load_next = start_load | (weight_load & !(weight_data_load & load_last_word & load_last_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_load <= 1'b0;
      status_weight_load <= 1'b0;
    end else begin
      weight_load <= weight_load_next;
      status_weight_load <= weight_load_next;
    end
  end

  // The done pulse passes two registers, like the last word on its way to the feed pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_sending <= 1'b0;
      load_done <= 1'b0;
      weight_done <= 1'b0;
    end else begin
      load_done <= weight_data_load && load_last_word && load_last_beat;
      weight_done <= load_done;
      if (start_load) begin
        load_sending <= 1'b0;
      end
      if (weight_header_load) begin
        load_sending <= 1'b1;
      end
      if (weight_data_load && load_last_word) begin
        load_sending <= 1'b0;
      end
    end
  end

  // Load position
  // The unit is the one that the input took in with the load's first beat.
  always_ff @(posedge clk) begin
    if (start_load) begin
      load_tile <= 2'd0;
      load_memory <= MEMORY_POINTWISE1;
      load_word <= 3'd0;
      load_unit <= head_unit;
    end
    if (weight_header_load) begin
      load_data_word <= 3'd0;
    end
    if (weight_data_load) begin
      load_data_word <= load_data_word + 3'd1;
    end
    if (weight_data_load && load_last_word) begin
      load_word <= load_word + 3'd1;
    end
    if (weight_data_load && load_last_word && load_word == 3'd7) begin
      load_memory <= (load_memory == MEMORY_POINTWISE2) ? MEMORY_POINTWISE1 : load_memory + 2'd1;
    end
    if (weight_data_load && load_last_word && load_word == 3'd7 && load_memory == MEMORY_POINTWISE2) begin
      load_tile <= load_tile + 2'd1;
    end
  end

  always_comb begin
    header_fields = '0;
    header_fields.unit = load_unit;
    header_fields.word = load_word;
    header_fields.memory = load_memory;
  end

  assign weight_header = header_fields;
  assign weight_tile = load_tile;
  assign weight_beat = load_word[1:0];
  assign weight_word = load_data_word;

  // Input groups leave after the last pixel word or the fourth weight beat
  assign head_release = (sending && sending_word == 2'(SLOT_WORDS - 2) && !sending_pad)
                      || (weight_data_load && load_last_word && load_word[1:0] == 2'd3);

  assign busy = strip_open | pad_row | weight_load | !drained;

  // The checks start after the first reset of the minimum length, 16 cycles. A random start state
  // can hold rst_n low for a few cycles while other partitions are still in a random state.
  logic [3:0] reset_cycles = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd15) begin
      reset_cycles <= reset_cycles + 4'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(reserve && !credit_free))
        else $error("output reserved without a free credit");
      assert (!(admit && sending))
        else $error("slot admitted while the previous slot is still sending");
      assert (!(start_load && sending))
        else $error("weight load started while a slot is sending");
    end
  end

endmodule
