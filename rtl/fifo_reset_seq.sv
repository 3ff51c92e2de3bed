// Reset sequencer of one FIFO side: run, freeze, clear and done.
module fifo_reset_seq (
  input  logic clk,
  input  logic own_reset_n,     // this domain's raw reset through two flops
  input  logic other_reset_n,   // other domain's raw reset through two flops
  input  logic other_running,   // other side's flags through two flops
  input  logic other_done,
  output logic running,
  output logic done,
  output logic clear
);

  logic clearing;
  logic freezing;

  // The state is held as three flags, with FREEZE as none of them set. Each
  // of the two flags that cross to the other side then changes alone on
  // every step, a forced return to FREEZE included.
  assign freezing = !running && !clearing && !done;

  // Pointers are cleared as FREEZE ends, one cycle before done rises. The
  // cleared Gray pointer therefore reaches the other side no later than done.
  assign clear = freezing && !other_running;

  always_ff @(posedge clk) begin
    if (!own_reset_n) begin
      running <= 1'b0;
      clearing <= 1'b0;
      done <= 1'b0;
    end else begin
      if (running) begin
        running <= other_reset_n;
      end else if (clear) begin
        clearing <= 1'b1;
      end else if (clearing) begin
        clearing <= 1'b0;
        done <= 1'b1;
      end else if (done && other_reset_n && (other_done || other_running)) begin
        done <= 1'b0;
        running <= 1'b1;
      end
    end
  end

endmodule
