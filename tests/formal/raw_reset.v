// Raw reset input that is low from the start and is released once, at any moment of the solver.
module raw_reset (
  input      request_n,
  output reg rst_n
);

  // The release is asynchronous to every clock, so it steps on the solver's global clock.
  always @($global_clock) begin
    rst_n <= rst_n || request_n;
  end

endmodule
