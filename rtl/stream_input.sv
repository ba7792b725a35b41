// Input skid buffer and beat buffer of the stream unit. Every item on the input is a multiple
// of four beats (a pixel, or a weight load of 96 beats), so we keep the beat buffer as two
// groups of four beats and always fill a group from its beat 0. The admission logic reads the
// oldest group and releases it once its pixel or weight beats have left.
module stream_input (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [255:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,
  input  logic          s_axis_weight,

  output logic [1023:0] head_data,
  output logic [2:0]    head_count,
  output logic          head_weight,
  output logic          head_last,
  input  logic          head_release,

  output logic          busy
);

  logic         main_valid;
  logic [255:0] main_data;
  logic         main_last;
  logic         main_weight;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         skid_weight;
  logic         main_valid_next;
  logic         skid_valid_next;
  logic         main_load;
  logic         skid_load;
  logic         push;
  logic         pop;

  logic [255:0] group_data [2][4];
  logic [2:0]   group_count [2];
  logic [1:0]   group_weight;
  logic [1:0]   group_last;
  logic         write_group;
  logic         read_group;

  // Skid buffer
  assign push = s_axis_tvalid & s_axis_tready;
  assign pop = main_valid & (group_count[write_group] != 3'd4);

  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (skid_valid) begin
      if (pop) begin
        skid_valid_next = 1'b0;
      end
    end else if (pop || !main_valid) begin
      main_valid_next = push;
    end else begin
      skid_valid_next = push;
    end
  end

  assign main_load = skid_valid ? pop : (pop | !main_valid);
  assign skid_load = !skid_valid & main_valid & !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      s_axis_tready <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : s_axis_tdata;
      main_last <= skid_valid ? skid_last : s_axis_tlast;
      main_weight <= skid_valid ? skid_weight : s_axis_weight;
    end
    if (skid_load) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
      skid_weight <= s_axis_weight;
    end
  end

  // Beat groups
  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar b = 0; b < 4; b++) begin : g_beat
      always_ff @(posedge clk) begin
        if (pop && write_group == 1'(g) && group_count[g][1:0] == 2'(b)) begin
          group_data[g][b] <= main_data;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop && write_group == 1'(g) && group_count[g] == 3'd0) begin
        group_weight[g] <= main_weight;
      end
      if (pop && write_group == 1'(g) && group_count[g] == 3'd3) begin
        group_last[g] <= main_last;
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

  assign busy = main_valid | skid_valid | (group_count[0] != 3'd0) | (group_count[1] != 3'd0);

  // Group checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_release && head_count != 3'd4))
        else $error("input group released before it was full");
      assert (!(pop && head_release && write_group == read_group))
        else $error("input group written and released in one cycle");
    end
  end

endmodule
