// Core side of a toggle handshake: starts the requested work and acknowledges it when finished.
module handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic start,
  input  logic finish,
  output logic acknowledge
);

  logic request_sync;
  logic working;

  mpa_sync2 u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign start = !working && request_sync != acknowledge;

  // ACKNOWLEDGE TOGGLE
  // In reset the acknowledgement follows the request, so a request that
  // arrives during a core reset is dropped rather than run on stale state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= request_sync;
      working <= 1'b0;
    end else begin
      if (start) begin
        working <= 1'b1;
      end
      if (finish) begin
        working <= 1'b0;
        acknowledge <= !acknowledge;
      end
    end
  end

endmodule
