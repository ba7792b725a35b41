// The slot control keeps the phase counter, which every slot tag restarts, and fires each stage
// event at its fixed phase. The tag fields of a slot move one record on at each slot boundary
// until the line buffers take them, and the output flag of the window moves on the same way to
// the result sender.
module tile_slot_control
  import engine_pkg::*;
#(
  parameter int POINTWISE1_START = 6,
  parameter int EXCHANGE_LOAD = 20,
  parameter int EXCHANGE_ARRIVAL = 23,
  parameter int DEPTHWISE_START = 30,
  parameter int POINTWISE2_START = 46,
  parameter int RESULT_LOAD = 57
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           tag_valid,
  input  logic [7:0]                     tag_width,
  input  logic [2:0]                     tag_unit,
  input  logic                           tag_left_edge,
  input  logic                           tag_right_edge,
  input  logic                           tag_first_row,
  input  logic                           tag_pad,
  input  logic [7:0]                     tag_column,
  input  logic                           window_produce,
  output logic [$clog2(SLOT_CYCLES)-1:0] stage_index,
  output logic                           read_enable,
  output logic [5:0]                     read_address,
  output logic                           advance,
  output logic                           exchange_load,
  output logic [7:0]                     arrival_width,
  output logic                           arrival_left_edge,
  output logic                           arrival_right_edge,
  output logic                           arrival_first_row,
  output logic                           arrival_pad,
  output logic [7:0]                     arrival_column,
  output logic                           line_read,
  output logic                           result_load
);

  localparam int PHASE_BITS = $clog2(SLOT_CYCLES);

  // Event phases, where phase 0 is the cycle with the tag in the feed register
  localparam int ADVANCE_PHASE = (POINTWISE1_START - 2) % SLOT_CYCLES;
  localparam int STAGE_PHASE = (POINTWISE1_START - 1) % SLOT_CYCLES;
  localparam int READ_PHASE = (POINTWISE1_START - 3) % SLOT_CYCLES;
  localparam int EXCHANGE_PHASE = (EXCHANGE_LOAD - 1) % SLOT_CYCLES;
  localparam int LINE_READ_PHASE = (DEPTHWISE_START - 4) % SLOT_CYCLES;
  localparam int RESULT_PHASE = (RESULT_LOAD - 1) % SLOT_CYCLES;

  // Record 0 holds a slot from its tag to the next boundary, and record k the k-th slot period after
  localparam int EXCHANGE_RECORD = (EXCHANGE_LOAD - POINTWISE1_START) / SLOT_CYCLES + 1;
  localparam int ARRIVAL_RECORD = (EXCHANGE_ARRIVAL - POINTWISE1_START) / SLOT_CYCLES + 1;
  localparam int RESULT_RECORD = (RESULT_LOAD - DEPTHWISE_START) / SLOT_CYCLES;

  // Weight reads run from the tag until the last word of the second pointwise stage
  localparam int READ_CYCLES = POINTWISE2_START + SLOT_CYCLES - 4;

  logic [PHASE_BITS-1:0]    phase;
  logic [PHASE_BITS-1:0]    read_index;
  logic [6:0]               read_count;
  logic [2:0]               unit;
  logic [EXCHANGE_RECORD:0] record_valid;
  logic [7:0]               record_width [ARRIVAL_RECORD + 1];
  logic [7:0]               record_column [ARRIVAL_RECORD + 1];
  logic [ARRIVAL_RECORD:0]  record_left_edge;
  logic [ARRIVAL_RECORD:0]  record_right_edge;
  logic [ARRIVAL_RECORD:0]  record_first_row;
  logic [ARRIVAL_RECORD:0]  record_pad;
  logic [RESULT_RECORD:0]   produce_record;

  // Slot phase and stage index. We count the index as a register of its own, since it selects
  // the window bytes ahead of the depthwise multipliers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      stage_index <= PHASE_BITS'(SLOT_CYCLES - STAGE_PHASE);
    end else if (tag_valid) begin
      phase <= PHASE_BITS'(1);
      stage_index <= PHASE_BITS'(SLOT_CYCLES + 1 - STAGE_PHASE);
    end else begin
      phase <= phase + PHASE_BITS'(1);
      stage_index <= stage_index + PHASE_BITS'(1);
    end
  end

  assign advance = phase == PHASE_BITS'(ADVANCE_PHASE);

  // Weight read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (tag_valid) begin
      read_count <= 7'(READ_CYCLES);
    end else if (read_count != 7'd0) begin
      read_count <= read_count - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid) begin
      unit <= tag_unit;
    end
  end

  assign read_enable = read_count != 7'd0;
  assign read_index = phase - PHASE_BITS'(READ_PHASE);
  assign read_address = {unit, 3'(read_index >> (PHASE_BITS - 3))};

  // Slot records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      produce_record <= '0;
    end else begin
      if (tag_valid) begin
        record_valid[0] <= 1'b1;
      end else if (advance) begin
        record_valid[0] <= 1'b0;
      end
      if (advance) begin
        record_valid[EXCHANGE_RECORD:1] <= record_valid[EXCHANGE_RECORD-1:0];
        produce_record <= {produce_record[RESULT_RECORD-1:0], window_produce};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid) begin
      record_width[0] <= tag_width;
      record_column[0] <= tag_column;
      record_left_edge[0] <= tag_left_edge;
      record_right_edge[0] <= tag_right_edge;
      record_first_row[0] <= tag_first_row;
      record_pad[0] <= tag_pad;
    end
    if (advance) begin
      for (int record = 1; record <= ARRIVAL_RECORD; record++) begin
        record_width[record] <= record_width[record - 1];
        record_column[record] <= record_column[record - 1];
      end
      record_left_edge[ARRIVAL_RECORD:1] <= record_left_edge[ARRIVAL_RECORD-1:0];
      record_right_edge[ARRIVAL_RECORD:1] <= record_right_edge[ARRIVAL_RECORD-1:0];
      record_first_row[ARRIVAL_RECORD:1] <= record_first_row[ARRIVAL_RECORD-1:0];
      record_pad[ARRIVAL_RECORD:1] <= record_pad[ARRIVAL_RECORD-1:0];
    end
  end

  // Stage events
  assign exchange_load = phase == PHASE_BITS'(EXCHANGE_PHASE) && record_valid[EXCHANGE_RECORD];
  assign line_read = phase == PHASE_BITS'(LINE_READ_PHASE);
  assign result_load = phase == PHASE_BITS'(RESULT_PHASE) && produce_record[RESULT_RECORD];

  assign arrival_width = record_width[ARRIVAL_RECORD];
  assign arrival_column = record_column[ARRIVAL_RECORD];
  assign arrival_left_edge = record_left_edge[ARRIVAL_RECORD];
  assign arrival_right_edge = record_right_edge[ARRIVAL_RECORD];
  assign arrival_first_row = record_first_row[ARRIVAL_RECORD];
  assign arrival_pad = record_pad[ARRIVAL_RECORD];

endmodule
