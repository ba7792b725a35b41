// Result collection and output stream of the stream unit. Every slot that releases an output
// reserves an entry of the output buffer at admission, and the four result links fill the entries
// in the same order. Complete entries leave as four beats, each interleaving one bypass bank read
// from the bypass delay with one tile's results, through a three-beat queue whose head is the
// output register, so that m_axis_tready only enables registers and picks their next state.
module stream_output
  import engine_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Result links
  input  logic [TILES-1:0][31:0] result_data,
  input  logic [TILES-1:0]       result_valid,
  input  logic [TILES-1:0]       result_start,

  // Reservations
  input  logic                  reserve,
  input  logic                  reserve_last,
  input  logic                  slot_start,
  output logic                  credit_free,
  output logic                  output_idle,

  // Bypass delay
  output logic                  read_enable,
  output logic [1:0]            read_bank,
  input  logic [127:0]          read_data,

  // Output stream
  output logic [255:0]          m_axis_tdata,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic                  m_axis_tlast,
  input  logic                  output_held
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int QUEUE_BEATS = 3;

  logic [TILES-1:0][31:0] link_data;
  logic [TILES-1:0]       link_valid;
  logic [TILES-1:0]       link_start;

  logic                  reserve_pending;
  logic                  reserve_pending_last;

  logic [TILES*128-1:0]  buffer [ENTRIES];
  logic [ENTRIES-1:0]    buffer_last;
  logic [1:0]            fill_word;
  logic [1:0]            fill_index;
  logic                  fill_done;
  logic [ENTRY_BITS-1:0] fill_entry;
  logic [ENTRY_BITS-1:0] reserve_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [COUNT_BITS-1:0] reserved_count;
  logic [COUNT_BITS-1:0] complete_count;

  logic                  issue;
  logic                  issue_done;
  logic [1:0]            issue_beat;
  logic                  read_valid;
  logic [1:0]            read_beat;
  logic                  read_last;
  logic                  data_valid;
  logic                  data_last;

  logic [127:0]          branch_data;
  logic [255:0]          beat_data;
  logic                  beat_last;

  logic [255:0]          queue_data [2];
  logic [1:0]            queue_last;
  logic [1:0]            queue_count;
  logic                  queue_write;
  logic                  queue_read;
  logic [1:0]            queue_space;
  logic [1:0]            space_left;
  logic                  queue_empty;
  logic                  take;
  logic                  pop;

  function automatic logic [ENTRY_BITS-1:0] next_entry(input logic [ENTRY_BITS-1:0] entry);
    return (entry == ENTRY_BITS'(ENTRIES - 1)) ? '0 : entry + 1'b1;
  endfunction

  // Result link registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
    end else begin
      link_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= result_data;
    link_start <= result_start;
  end

  // Result collection
  // We count words on link 0 alone, since the four tiles run in step.
  assign fill_index = link_start[0] ? 2'd0 : fill_word;
  assign fill_done = link_valid[0] && fill_index == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_word <= 2'd0;
      fill_entry <= '0;
    end else if (link_valid[0]) begin
      fill_word <= fill_index + 2'd1;
      if (fill_done) begin
        fill_entry <= next_entry(fill_entry);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar k = 0; k < TILES; k++) begin : g_tile
      for (genvar w = 0; w < RESULT_WORDS; w++) begin : g_word
        always_ff @(posedge clk) begin
          if (link_valid[0] && fill_entry == ENTRY_BITS'(e) && fill_index == 2'(w)) begin
            buffer[e][128 * k + 32 * w +: 32] <= link_data[k];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reserve_pending && reserve_entry == ENTRY_BITS'(e)) begin
        buffer_last[e] <= reserve_pending_last;
      end
    end
  end

  // Credits
  // A reservation lands a cycle after its admission, and the next admission comes a slot later.
  assign issue_done = issue && issue_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_pending <= 1'b0;
    end else begin
      reserve_pending <= reserve;
    end
  end

  always_ff @(posedge clk) begin
    reserve_pending_last <= reserve_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_entry <= '0;
      reserved_count <= '0;
      complete_count <= '0;
    end else begin
      if (reserve_pending) begin
        reserve_entry <= next_entry(reserve_entry);
      end
      reserved_count <= reserved_count + COUNT_BITS'(reserve_pending) - COUNT_BITS'(issue_done);
      complete_count <= complete_count + COUNT_BITS'(fill_done) - COUNT_BITS'(issue_done);
    end
  end

  assign credit_free = reserved_count != COUNT_BITS'(ENTRIES);

  // Beat issue
  // We issue no read in the first cycle of a slot, since an admission's bypass write takes the next.
  assign issue = (complete_count != '0) && (queue_space != 2'd0) && !slot_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_beat <= 2'd0;
      head_entry <= '0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (issue) begin
        issue_beat <= issue_beat + 2'd1;
      end
      if (issue_done) begin
        head_entry <= next_entry(head_entry);
      end
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_beat <= issue_beat;
      read_last <= buffer_last[head_entry] && issue_beat == 2'd3;
    end
  end

  // m_axis_tlast follows this register while the output is idle, so it takes a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_last <= 1'b0;
    end else if (read_valid) begin
      data_last <= read_last;
    end
  end

  assign read_enable = read_valid;
  assign read_bank = read_beat;

  // Branch half of a beat
  // We take tile k's results for beat k out of the buffer in the cycle of the bypass read, into a
  // register beside the output. Each 64-bit output lane has its own copy of the entry and beat
  // selects, so that a select fans out only over the buffer bits of its lane.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [ENTRY_BITS-1:0] lane_entry;
    logic [1:0]            lane_beat;

    always_ff @(posedge clk) begin
      if (issue) begin
        lane_entry <= head_entry;
        lane_beat <= issue_beat;
      end
    end

    always_ff @(posedge clk) begin
      branch_data[32 * lane +: 32] <= buffer[lane_entry][128 * lane_beat + 32 * lane +: 32];
    end
  end

  // Output beat k: byte 2j from bypass bank k, byte 2j+1 from tile k
  for (genvar j = 0; j < 16; j++) begin : g_byte
    assign beat_data[16 * j +: 8] = read_data[8 * j +: 8];
    assign beat_data[16 * j + 8 +: 8] = branch_data[8 * j +: 8];
  end

  assign beat_last = data_last;

  // Output queue
  // m_axis_tready arrives late, so every register that depends on it has both next states ready
  // and takes the one that take or pop picks. A beat that finds the queue empty while the output
  // register moves on goes straight to the output.
  assign queue_empty = queue_count == 2'd0;
  assign take = !m_axis_tvalid || m_axis_tready;
  assign pop = m_axis_tvalid && m_axis_tready;
  assign space_left = queue_space - 2'(issue);

  always_ff @(posedge clk) begin
    if (data_valid) begin
      queue_data[queue_write] <= beat_data;
      queue_last[queue_write] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_space <= 2'(QUEUE_BEATS);
      m_axis_tvalid <= 1'b0;
    end else begin
      if (take) begin
        queue_write <= queue_write ^ (data_valid & !queue_empty);
        queue_read <= queue_read ^ !queue_empty;
        queue_count <= queue_empty ? 2'd0 : queue_count - 2'd1 + 2'(data_valid);
        m_axis_tvalid <= !queue_empty || data_valid;
      end else begin
        queue_write <= queue_write ^ data_valid;
        queue_count <= queue_count + 2'(data_valid);
      end
      queue_space <= pop ? space_left + 2'd1 : space_left;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      m_axis_tdata <= queue_empty ? beat_data : queue_data[queue_read];
      m_axis_tlast <= queue_empty ? beat_last : queue_last[queue_read];
    end
  end

  // Idle flag
  // The admission reads this flag across the partition, so we register it. It can only be late
  // in going high, since the output turns busy only through an admission, which the drain timer
  // has already seen. A beat that we hand to the top's output station counts until the station
  // has sent it, and output_held rises on the edge that takes the beat from us.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_idle <= 1'b1;
    end else begin
      output_idle <= !reserve_pending && (reserved_count == '0) && !read_valid && !data_valid
                  && queue_empty && !m_axis_tvalid && !output_held;
    end
  end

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

  // Link and buffer checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (link_valid == {TILES{link_valid[0]}})
        else $error("result links out of step: valid %b", link_valid);
      assert (!link_valid[0] || link_start == {TILES{link_start[0]}})
        else $error("result links out of step: start %b", link_start);
      assert (!(link_valid[0] && link_start[0] && reserved_count == complete_count))
        else $error("result arrived without a reserved entry");
      assert (!(link_valid[0] && link_start[0] && fill_word != 2'd0))
        else $error("result started inside another result");
      assert (!(data_valid && !take && queue_count == 2'd2))
        else $error("output queue overflow");
    end
  end

endmodule
