// Behavioural model of the single-port 256x128 SRAM macro.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  import mpa_tb_pkg::*;

  logic [127:0] mem [0:255];
  string        path;

  initial begin
    path = $sformatf("%m");
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        note_trace_write(path, addr_in, wd_in);
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
