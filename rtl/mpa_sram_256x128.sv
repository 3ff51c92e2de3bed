// Wrapper of the single-port 256x128 trace bank.
module mpa_sram_256x128 (
  input  logic         test_enable,
  input  logic         clk,
  input  logic         en,
  input  logic         wr_en,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data
);

  logic gated_clk;

  // The bank is clocked only in a cycle in which it is enabled.
  mpa_clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (gated_clk),
    .ce_in  (en),
    .we_in  (wr_en),
    .addr_in(addr),
    .wd_in  (wr_data),
    .rd_out (rd_data)
  );

endmodule
