// Four-state model of the single-port 256x128 SRAM for Icarus.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];
  integer     word;

  // An unknown enable or address may have written any word, so every word is lost.
  always @(posedge clk) begin
    if (ce_in === 1'bx || ce_in === 1'bz) begin
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= 128'bx;
        end
      end
      rd_out <= 128'bx;
    end else if (ce_in) begin
      if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= 128'bx;
        end
        rd_out <= 128'bx;
      end else if (^addr_in === 1'bx) begin
        rd_out <= 128'bx;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
