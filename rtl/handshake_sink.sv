// Core side of a toggle handshake: starts the requested work and acknowledges it when finished.
module handshake_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic source_in_reset,  // source reset, synchronized to clk
  input  logic hold,             // start nothing
  input  logic request,
  output logic start,
  input  logic finish,
  output logic acknowledge
);

  logic request_sync;
  logic working;
  logic withdrawn;               // the source was reset during the work

  mpa_sync2 u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign start = !hold && !source_in_reset && !working && request_sync != acknowledge;

  // WORK IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working <= 1'b0;
    end else begin
      if (start) begin
        working <= 1'b1;
      end
      if (finish) begin
        working <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || finish) begin
      withdrawn <= 1'b0;
    end else if (source_in_reset && working) begin
      withdrawn <= 1'b1;
    end
  end

  // ACKNOWLEDGE TOGGLE
  // Only a source reset moves the acknowledgement without work, so that it
  // has a value after power-up. A reset of this side alone leaves it as it
  // is, and a request cut by that reset is started again once it ends.
  // Work that a source reset withdrew finishes without a toggle, because
  // the source has already taken the toggles as equal.
  always_ff @(posedge clk) begin
    if (source_in_reset) begin
      acknowledge <= request_sync;
    end else if (finish && !withdrawn) begin
      acknowledge <= !acknowledge;
    end
  end

endmodule
