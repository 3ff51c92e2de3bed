// Ring side of a toggle handshake that carries one request at a time into the core domain.
module handshake_source #(
  parameter bit START_AT_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic core_in_reset,
  input  logic start,
  output logic launch,
  output logic done,
  output logic busy,
  output logic request,
  input  logic acknowledge
);

  logic acknowledge_sync;
  logic outstanding;
  logic pending;
  logic waiting;

  mpa_sync2 u_sync_acknowledge (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign outstanding = request != acknowledge_sync;
  assign launch = pending && !outstanding && !core_in_reset && !start;
  assign done = waiting && !outstanding;
  assign busy = pending || waiting;

  // REQUEST TOGGLE
  // The core's acknowledgement follows this toggle while this side is in
  // reset, so the two are equal when the reset ends and no request is
  // served with the reset values of its arguments.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= !request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= START_AT_RESET;
      waiting <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
      end
      if (launch) begin
        waiting <= 1'b1;
      end else if (done) begin
        waiting <= 1'b0;
      end
    end
  end

endmodule
