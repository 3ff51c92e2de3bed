// Wrapper of the 128x64 register file with one read and one write port.
module mpa_sram_1r1w_128x64 (
  input  logic        test_enable,
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic wr_gated_clk;
  logic rd_gated_clk;

  // PORT CLOCK GATES
  // Each port's clock runs only in a cycle in which that port is enabled.
  mpa_clock_gate u_wr_gate (
    .clk         (wr_clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gated_clk   (wr_gated_clk)
  );

  mpa_clock_gate u_rd_gate (
    .clk         (rd_clk),
    .enable      (rd_en),
    .test_enable (test_enable),
    .gated_clk   (rd_gated_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (wr_gated_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rd_gated_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
