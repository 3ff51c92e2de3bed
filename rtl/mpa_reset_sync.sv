// Reset synchronizer with asynchronous assertion and synchronous release.
module mpa_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      stage1 <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_n <= stage1;
    end
  end

endmodule
