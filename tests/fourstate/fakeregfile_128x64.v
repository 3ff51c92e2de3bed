// Four-state model of the 128x64 register file for Icarus.
module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  integer    word;

  // WRITE PORT
  // An unknown enable or address may have written any word, so every word is lost.
  always @(posedge wclk) begin
    if (wen_in === 1'bx || wen_in === 1'bz || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (word = 0; word < 128; word = word + 1) begin
        mem[word] <= 64'bx;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in === 1'bx || ren_in === 1'bz) begin
      rdata_out <= 64'bx;
    end else if (ren_in) begin
      if (^raddr_in === 1'bx || (wen_in !== 1'b0 && waddr_in === raddr_in)) begin
        rdata_out <= 64'bx;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
