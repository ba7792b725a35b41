// Settings and status stations between the register file and the stream unit, on core_clk.
// An event pulse from the stream unit is held until the cycle in which cfg_phase is high, at
// whose end the register file takes it, so no event is lost or counted twice. Events that the
// stream unit raises after its ports have closed for a reset are dropped.
module domain_bridge (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_open,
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
  input  logic       stream_strip_done,
  input  logic       stream_weight_done,
  output logic       busy,
  output logic       strip_open,
  output logic       weight_load,
  output logic       strip_done,
  output logic       weight_done
);

  logic strip_done_event;
  logic weight_done_event;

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
      busy <= 1'b0;
      strip_open <= 1'b0;
      weight_load <= 1'b0;
      strip_done_event <= 1'b0;
      weight_done_event <= 1'b0;
    end else begin
      busy <= stream_busy;
      strip_open <= stream_strip_open;
      weight_load <= stream_weight_load;
      strip_done_event <= stream_strip_done & port_open;
      weight_done_event <= stream_weight_done & port_open;
    end
  end

  // Event hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_done <= 1'b0;
      weight_done <= 1'b0;
    end else begin
      strip_done <= strip_done_event | (strip_done & !cfg_phase);
      weight_done <= weight_done_event | (weight_done & !cfg_phase);
    end
  end

endmodule
