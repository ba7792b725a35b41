// Input capture, skid buffer and beat buffer of the stream unit. The top holds every input beat
// for one cycle in a station at its ports, and each stream input then goes straight into a capture
// register by our pins. The skid buffer behind it holds the beats that the registered
// s_axis_tready still lets in after the beat buffer has filled. Every item on the input
// is a multiple of four beats (a pixel, or a weight load of 96 beats), so we keep the beat buffer
// as two groups of four beats, always fill a group from its beat 0, and release the oldest group
// once its beats have left.
module stream_input (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [255:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,
  input  logic          s_axis_weight,
  input  logic [2:0]    weight_unit,

  output logic [1023:0] head_data,
  output logic [2:0]    head_count,
  output logic          head_weight,
  output logic          head_last,
  output logic [2:0]    head_unit,
  input  logic          head_release,

  output logic          busy
);

  localparam int SKID_DEPTH = 3;

  logic         capture_valid;
  logic         port_ready;
  logic         capture_ready;
  logic [255:0] capture_data;
  logic         capture_last;
  logic         capture_weight;
  logic [2:0]   capture_unit;
  logic         taken;

  logic [255:0] skid_data [SKID_DEPTH];
  logic         skid_last [SKID_DEPTH];
  logic         skid_weight [SKID_DEPTH];
  logic [2:0]   skid_unit [SKID_DEPTH];
  logic [2:0]   skid_count;
  logic [2:0]   skid_count_next;
  logic [1:0]   skid_write;
  logic [1:0]   skid_read;
  logic         skid_empty;
  logic         push;
  logic         pop;
  logic         group_room;

  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_weight;
  logic [2:0]   beat_unit;

  logic [255:0] group_data [2][4];
  logic [2:0]   group_count [2];
  logic [1:0]   group_weight;
  logic [1:0]   group_last;
  logic [2:0]   group_unit [2];
  logic         write_group;
  logic         read_group;

  // Capture registers
  // The weight unit setting is taken with each beat, so that a weight load keeps the unit that
  // was set when its first beat was taken, however long it then waits in the buffer.
  always_ff @(posedge clk) begin
    capture_valid <= s_axis_tvalid;
    capture_data <= s_axis_tdata;
    capture_last <= s_axis_tlast;
    capture_weight <= s_axis_weight;
    capture_unit <= weight_unit;
  end

  // Ready of the beat in the top's station, and of the beat in the capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      port_ready <= s_axis_tready;
      capture_ready <= port_ready;
    end
  end

  assign taken = capture_valid & capture_ready;

  // Skid buffer
  // A captured beat goes straight into the beat buffer when the skid buffer is empty and the
  // group has room, and waits in the skid buffer otherwise.
  assign group_room = group_count[write_group] != 3'd4;
  assign skid_empty = skid_count == 3'd0;
  assign pop = group_room & (taken | !skid_empty);
  assign push = taken & !(skid_empty & group_room);
  assign skid_count_next = skid_count + 3'(push) - 3'(pop & !skid_empty);

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_write] <= capture_data;
      skid_last[skid_write] <= capture_last;
      skid_weight[skid_write] <= capture_weight;
      skid_unit[skid_write] <= capture_unit;
    end
  end

  // A beat taken under s_axis_tready reaches the skid buffer three edges later, through the top's
  // station and our capture register. So we raise ready only when the skid buffer has room for the
  // beats that the station and the capture register may hold, and one more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 3'd0;
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (pop && !skid_empty) begin
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      s_axis_tready <= skid_count_next + 3'(port_ready) + 3'(s_axis_tready) < 3'(SKID_DEPTH);
    end
  end

  assign beat_data = skid_empty ? capture_data : skid_data[skid_read];
  assign beat_last = skid_empty ? capture_last : skid_last[skid_read];
  assign beat_weight = skid_empty ? capture_weight : skid_weight[skid_read];
  assign beat_unit = skid_empty ? capture_unit : skid_unit[skid_read];

  // Beat groups
  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar b = 0; b < 4; b++) begin : g_beat
      always_ff @(posedge clk) begin
        if (pop && write_group == 1'(g) && group_count[g][1:0] == 2'(b)) begin
          group_data[g][b] <= beat_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop && write_group == 1'(g) && group_count[g] == 3'd0) begin
        group_weight[g] <= beat_weight;
        group_unit[g] <= beat_unit;
      end
      if (pop && write_group == 1'(g) && group_count[g] == 3'd3) begin
        group_last[g] <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count[0] <= 3'd0;
      group_count[1] <= 3'd0;
      write_group <= 1'b0;
      read_group <= 1'b0;
    end else begin
      if (pop) begin
        group_count[write_group] <= group_count[write_group] + 3'd1;
      end
      if (pop && group_count[write_group] == 3'd3) begin
        write_group <= !write_group;
      end
      if (head_release) begin
        group_count[read_group] <= 3'd0;
        read_group <= !read_group;
      end
    end
  end

  // Oldest group
  assign head_data = {group_data[read_group][3], group_data[read_group][2],
                      group_data[read_group][1], group_data[read_group][0]};
  assign head_count = group_count[read_group];
  assign head_weight = group_weight[read_group];
  assign head_last = group_last[read_group];
  assign head_unit = group_unit[read_group];

  assign busy = taken | !skid_empty | (group_count[0] != 3'd0) | (group_count[1] != 3'd0);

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

  // Buffer checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (skid_count_next <= 3'(SKID_DEPTH))
        else $error("input beat pushed into a full skid buffer");
      assert (!(head_release && head_count != 3'd4))
        else $error("input group released before it was full");
      assert (!(pop && head_release && write_group == read_group))
        else $error("input group written and released in one cycle");
    end
  end

endmodule
