// Settings and status stations between the register file and the stream unit, on core_clk.
// Status and events change only at core edges that are not cfg_clk edges, so they hold still
// across every cfg_clk edge. That keeps simulation of the gated clock free of races and gives
// each value exactly one cfg_clk edge: an event is held until it has been offered once.
module domain_bridge (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_phase,

  // Settings
  input  logic [7:0] reg_width,
  input  logic       reg_left_edge,
  input  logic       reg_right_edge,
  input  logic [2:0] reg_unit,
  input  logic [2:0] reg_weight_unit,
  output logic [7:0] cfg_width,
  output logic       cfg_left_edge,
  output logic       cfg_right_edge,
  output logic [2:0] cfg_unit,
  output logic [2:0] cfg_weight_unit,

  // Status
  input  logic       stream_busy,
  input  logic       stream_strip_open,
  input  logic       stream_weight_load,
  input  logic       output_strip_done,
  input  logic       stream_weight_done,
  output logic       busy,
  output logic       strip_open,
  output logic       weight_load,
  output logic       strip_done,
  output logic       weight_done
);

  logic busy_station;
  logic strip_open_station;
  logic weight_load_station;
  logic strip_done_station;
  logic weight_done_station;
  logic strip_done_pending;
  logic weight_done_pending;
  logic [1:0] event_rst_stage;
  logic event_rst_n;

  // Settings station
  always_ff @(posedge clk) begin
    cfg_width <= reg_width;
    cfg_left_edge <= reg_left_edge;
    cfg_right_edge <= reg_right_edge;
    cfg_unit <= reg_unit;
    cfg_weight_unit <= reg_weight_unit;
  end

  // Status station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_station <= 1'b0;
      strip_open_station <= 1'b0;
      weight_load_station <= 1'b0;
      strip_done_station <= 1'b0;
      weight_done_station <= 1'b0;
    end else begin
      busy_station <= stream_busy;
      strip_open_station <= stream_strip_open;
      weight_load_station <= stream_weight_load;
      strip_done_station <= output_strip_done;
      weight_done_station <= stream_weight_done;
    end
  end

  // Event reset
  // The load-done station shares its reset with the feed link stations, so it takes the stream
  // unit's pulse exactly when the feed station takes the load's last word, and that word then
  // reaches its weight memory. The event registers behind the station see the reset two edges
  // later, so such an event still reaches the register file at a cfg_clk edge after the reset.
  always_ff @(posedge clk) begin
    event_rst_stage <= {event_rst_stage[0], rst_n};
  end

  assign event_rst_n = event_rst_stage[1];

  // Events waiting for a cfg_clk edge
  always_ff @(posedge clk) begin
    if (!event_rst_n || !cfg_phase) begin
      strip_done_pending <= 1'b0;
      weight_done_pending <= 1'b0;
    end else begin
      strip_done_pending <= strip_done_pending | strip_done_station;
      weight_done_pending <= weight_done_pending | weight_done_station;
    end
  end

  // Offered to the register file between cfg_clk edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      strip_open <= 1'b0;
      weight_load <= 1'b0;
    end else if (!cfg_phase) begin
      busy <= busy_station;
      strip_open <= strip_open_station;
      weight_load <= weight_load_station;
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_phase) begin
      strip_done <= event_rst_n & (strip_done_pending | strip_done_station);
      weight_done <= event_rst_n & (weight_done_pending | weight_done_station);
    end
  end

endmodule
