// Free-running testbench clock with its period and first edge set at run time.
module mpa_tb_clock (
  output logic clk = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime period = 1.0;
  realtime first_rise = 0.0;
  bit      running = 1'b0;
  longint  toggles = 0;
  bit      gated = 1'b0;         // held low, as a PHY stops its recovered clock
  longint  missed_rises = 0;

  task automatic start(realtime period_ns, realtime first_rise_ns);
    period = period_ns;
    first_rise = first_rise_ns;
    running = 1'b1;
  endtask

  // Each edge is placed from an absolute schedule rather than by adding a
  // rounded half period, so that a period 300 ppm off nominal keeps its
  // average frequency at a 1 ps time precision. A gated clock keeps the
  // schedule, so it comes back in its old phase.
  initial begin
    wait (running);
    forever begin
      #(first_rise + toggles * period / 2.0 - $realtime);
      if (toggles % 2 == 0 && gated) begin
        missed_rises++;
      end
      clk = toggles % 2 == 0 && !gated;
      toggles++;
    end
  end

  function automatic longint rise_index(realtime stamp);
    return longint'((stamp - first_rise) / period);
  endfunction

  function automatic realtime rise_time(longint index);
    return first_rise + index * period;
  endfunction

endmodule
