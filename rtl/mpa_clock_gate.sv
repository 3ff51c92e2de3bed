// Latch-based clock gate, the kit's integrated clock gate cell in synthesis.
module mpa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,     // scan_en, so that gated flops shift
  output logic gated_clk
);

`ifdef MPA_ICG_CELL
  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );
`else
  logic open;

  // The latch is transparent while the clock is low, so the enable is held
  // through the high phase and the gated clock cannot glitch.
  always_latch begin
    if (!clk) begin
      open = enable || test_enable;
    end
  end

  assign gated_clk = clk && open;
`endif

endmodule
