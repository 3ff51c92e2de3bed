// Behavioural model of the 128x64 register file macro.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  import mpa_tb_pkg::*;

  logic [63:0] mem [0:127];
  string       path;

  initial begin
    path = $sformatf("%m");
  end

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      note_regfile_write(path, waddr_in, wdata_in);
    end
  end

  // READ PORT
  // A read of the word that is written at the same edge returns a fixed
  // garbage pattern, so that a design that relied on it would fail.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 64'hDEAD_BEEF_DEAD_BEEF;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
