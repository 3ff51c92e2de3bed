// PHY word register at the west edge of the lane.
module lane_capture (
  input  logic        clk,
  input  logic [19:0] rxd,
  output logic [19:0] capture_word
);

  always_ff @(posedge clk) begin
    capture_word <= rxd;
  end

endmodule
